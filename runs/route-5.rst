route-5: the closure flow to GDS, and the recorded sign-off run
================================================================

Route-5 is the flow of commit 2763b29 built from an empty build folder, on
the RTL frozen at 2be60d5, with ``make final FLOW_THREADS=10``. It is the
first run with the register hook in synthesis, the frozen outline, the
placement density of 0.38, the tree-stage changes of run place-4 (leaf cut,
macro buffers two levels up, chains reordered by clock arrival, shift-mode
hold passes) and the slew margin of 20%. It was judged by ``signoff run
signoff/kromeriz_pnc.toml -j 14 --record`` on its final database, and
``runs/signoff.csv`` is recorded from that run.

The ECO stage and the ``test_mode`` repair after the chain reorder came into
the flow after route-5 had passed those stages, so route-5 was made without
them.

Sign-off
--------

::

   SIGNOFF FAIL kromeriz_pnc (not signed off): 24 passed; failed: rtl, slack;
   open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   fail pending/*: nothing fails under the pending row kromeriz_pnc:slack: remove the row
   fail pending/*: nothing fails under the pending row kromeriz_pnc:rtl: remove the row
   OPEN  clocks  fail slew/func/TT: 78.21 ps (at most 60), lanes[0].u_lane.sample[3]$_DFF_P_/CLK; 1 of 9537 pins over
   OPEN  electrical  fail slew/func/SS: 3 pins over; worst scan_in_gate_2/B 0.5468 ns (at most 0.32), scan_out_gate_1/B 0.5288 ns

The first run failed only on the pending rows of slack and rtl, under which
nothing failed any more. The rows were taken out and the run was made again
with ``--record`` on the same database:

::

   SIGNOFF OPEN kromeriz_pnc (not signed off): 26 passed; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The ready-path check passed on the same database with sign-off's SS
parasitics (worst setup +83.8 ps over 171 ends, no exception; see run
ready-path).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-5
   * - setup, SS, func
     - +23.0 ps
     - +28.4 ps
   * - hold, FF, func
     - -23.1 ps (8 macro write-data pins)
     - +0.2 ps
   * - hold, SS / TT, func
     - +5.9 / +4.3 ps
     - +13.7 / +9.0 ps
   * - hold, FF, shift
     - -49.5 ps at ``scan_in[2]``
     - +0.2 ps
   * - setup, SS, shift
     - +622 ps
     - +613 ps
   * - clock skew
     - 109.4 ps
     - 65.8 ps
   * - port-register skew (bar 44.45 ps)
     - 47.5 ps
     - 30.5 ps
   * - clock slew at TT (bar 60 ps)
     - 297 ps on 169 pins
     - 78.2 ps on 1 pin
   * - slew, every net (bar 320 ps)
     - 338 ps at 2 clock gates (``scan_en``)
     - 547 ps at 3 scan port gates (``test_mode``)
   * - rtl
     - 974 of 9,830 registers differ
     - no register differs, 23 of 29,600 points rest on random cycles
   * - placed cells
     - 69,392
     - 65,687
   * - registers
     - 9,550
     - 9,537
   * - wire length
     - 382,841 um
     - 426,541 um
   * - IR drop
     - 1.09%
     - 1.17%
   * - power, SS, workload
     - 80.5 mW (clock 6.7 mW)
     - 84.9 mW (clock 11.4 mW)
   * - SLVT share
     - 12.21%
     - 13.50%

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-4 (baseline)
     - route-5
   * - floorplan
     - 300.834 x 231.390 um core
     - the same, frozen (the netlist alone would have given 300.888 um)
   * - detailed placement, wire
     - 310,929 um
     - 346,710 um
   * - tree, hold buffers
     - 4,598 (2,969 endpoints)
     - 1,437 (879 endpoints)
   * - tree, WNS / hold (placement estimate)
     - -0.84 / +11.49 ps
     - +2.36 / +8.36 ps
   * - global route
     - +1.68 ps, no overflow, 490,793 um
     - +2.12 ps, no overflow, 533,229 um, hold +15.02 ps in both modes
   * - detailed route
     - 13,524, then 1,294, stopped
     - 13,445, 1,210, 451, 5, 0 in 1 h 10 min at 10 threads

The tree stage moved 65 leaf drivers, added 48 for cut leaves, gave the nine
macros their own buffers, and reordered the eight chains (51 idle scan-link
buffers removed). Clock arrival at SS on the tree (``make clock-groups``,
placement estimate): register leaves 29.9 ps of skew, all ``clk`` registers
63.8 ps, macros 0 to 40 ps ahead of the register mean, port registers within
15.0 ps of it, ``hclk`` 30.4 ps.

The router's first pass still met about 13,400 violations, as route-3 and
route-4 did, so the spread placement did not shorten it. The later passes
converged.

The project's own checks on the final database passed: four-state reset,
scan shift of all eight chains, the floorplan check, the targets check, and
``make views-check`` on the views that ``make views`` wrote.

Open
----

- Clock slew on ``lanes[0].u_lane.sample[3]``: its leaf hangs on
  ``clkbuf_4_13_0_lanes[0].u_lane.gated_clk``, a tree node that drives
  registers over 27 x 45 um and a lower buffer as well. The leaf cut takes
  only nets that drive registers alone, so it passed this one over.
- Slew on ``test_mode`` at three scan port gates: the chain reorder moves the
  gates to the new chain ends after placement has repaired the net, and the
  flow holds ``test_mode`` low afterwards, so no later repair saw the net.
  The tree stage now repairs it again after the reorder, and the ECO stage
  lifts its case analysis too; neither has been through a run to GDS.
- Hold at FF is met by 0.2 ps. The ECO stage, with its 10 ps margin, is meant
  for that gap. Its trial on route-5's routed database put in 50 cells (hold
  buffers and the ``test_mode`` buffers) and rerouted 97 nets; see run
  eco-1 for how far it got.

Pictures: ``route-5.png`` (cells and signal wiring) and
``route-5-congestion.png``.
