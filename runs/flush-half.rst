flush-half: a bench test for the estimate half of a dropped slot
================================================================

The bench gained ``flush_half`` (verification manual, sections Error bursts
on one layer and Coverage and mutants). The RTL is unchanged. This record
holds the runs that show what the test catches and that the bench still
passes.

Fault written into a copy of the RTL
------------------------------------

The copy removes ``flush_half_n[~slot] = half_c[~slot]`` from
``pnc_slot_ctrl.sv``. Each run is sign-off's Verilator build of the bench
(the command line of ``make bench``'s build log, with the copy's files), run
with ``+verilator+seed+1``. A copy of the unchanged RTL with a print at that
statement shows where it acts: ``saturated_read,lost_symbols`` reaches it
four times, always with the slot bound to half 0 and the register at 0, and
``flush_half`` twice, with the slot bound to half 1 and then half 0.

.. list-table::
   :header-rows: 1

   * - Build of the copy with the fault
     - Run
     - Result
   * - assertions in
     - ``+test=flush_half``
     - fails at 16.5 us, ``a_release_bound`` of half 0 in the estimate
       loader, at the first drop
   * - assertions in
     - ``+test=saturated_read,lost_symbols``
     - BENCH PASS
   * - ``--no-assert``
     - ``+test=flush_half``
     - fails at 73.3 us: ``load 0 of nominal: estimate words not taken
       (est_ready=0)``, the first load after the first burst
   * - ``--no-assert``
     - ``+test=saturated_read,lost_symbols``
     - BENCH PASS
   * - ``--no-assert``
     - ``+test=flush_half +verilator+rand+reset+1``
     - fails at 129.6 us with the same message, the first load after the
       second burst

The unchanged RTL with ``+verilator+rand+reset+1`` stops at time zero on
``a_bind_limit`` in the estimate loader, before the core reset has passed
its synchroniser. This weakness of the assertion is listed in the
verification manual. The copies and their builds were kept outside the
repository, in a scratch folder that is not committed.

With ``FLUSH_LOST`` at 1 or 2 instead of 4, the unchanged RTL with the print
never reaches the statement, so the test keeps four lost symbols.

CI rehearsal of 0fd596e
-----------------------

``HOME=$(mktemp -d) bash .ci/run`` on a clean clone of 0fd596e: 12 passed,
0 failed, 861 s. Its placed database has route-13's SHA-1 (c93af620ac91).

.. code-block:: text

   === lanes: bash tests/lanes/run.sh
   flush_half: pass (walltime 7.420 s)
   === lanes: pass (186 s)
   PASS  bench        16 of 16 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  mutants      2 of 2 items passed, 356 s
   layer 1 loses 4 symbols with the slots bound to estimate half 1: 5 symbols out, 0 of the two that may be lost were lost, 51869 clk cycles
   layer 0 loses 4 symbols with the slots bound to estimate half 0: 11 symbols out, 0 of the two that may be lost were lost, 51819 clk cycles

Sign-off's figures from that run: ``rtl_simulation_s`` 38.7,
``lines_percent`` 98.6, ``branches_percent`` 97.4, ``mutants_percent``
100.0 and ``control_mutants_percent`` 85.0, with the three survivors of
``pnc_solver.sv`` named in the verification manual.

Gate-level runs on the synthesized netlist
------------------------------------------

In the same clone, ``signoff run signoff/kromeriz_pnc.toml -j 12 --only
gatesim --out build/signoff/gatesim``, with the synthesized netlist that
CI's flow step built: all twelve runs, ``saturated_read,lost_symbols,flush_half``
among them, pass on that netlist from seed1, seed2, seed3 and ones. The
check itself ends in ERROR, because the clone holds no final database
(``files.odb: there is no file ...6_final.odb``), so the runs on the final
netlist did not run. No layout was built with this bench; route-13's sign-off
ran the bench of cc3d59a.

CI rehearsal of 12f3295
-----------------------

``HOME=$(mktemp -d) bash .ci/run`` on a clean clone of 12f3295, whose
changes after 0fd596e are documents and run records only: 12 passed, 0
failed, 929 s. The bench check passed and noted that the runs took 41 s in
all, over the 40 s beyond which sign-off says gatesim and mutants run
slowly:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 155 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
