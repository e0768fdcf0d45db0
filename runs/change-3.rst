change-3: the functional ECO of release 1.2 from an empty build folder, two passes
================================================================================

The first run of the functional ECO to reach its sign-off. It ended with
``SIGNOFF FAIL`` on five checks; the fixes are in run change-4, which
continues from this run's second-pass database.

How it was made
---------------

A clean clone of commit 40b5e5c with an empty build folder (a link to a new
folder outside the checkout) ran ``make eco-signoff FLOW_THREADS=14
THREADS=14 SIGNOFF_ARGS=--record`` alone on the machine, from 16:30 to 20:26.

- Release 1.1 first (``make final`` inside the target): the router's
  database ``5_2_route_pre_eco.odb`` came out at 17:17 with SHA-256
  b792cb734812..., as in route-11 and change-2; the release's own ECO stage
  then ran as in route-11 (86 and 14 hold buffers, 858 nets listed as
  routed again, wiring check PASS) and the final database and netlist came
  out at 18:32 with SHA-1 ``cb7f31adf3d0`` and ``f52fe31ec59a``, the ones of
  route-10 and route-11. At 14 threads, then, as at 3, 8 and 12 before, the
  release's flow gives the same bytes.
- The patched copy's synthesis and the change plan: 136 ends changed (32 of
  them on existing registers, macros or ports), 52 registers added, 607
  gates, 659 new nets, 513 nets taken from the database.
- ``eco-change``: 152,895 fill cells taken out, 659 cells added and 374
  removed, the new cells legalized at most 2.89 um from their first places,
  the 52 new flops stitched into the scan chains beside their neighbours,
  1,687 nets to route.

The two passes of the ECO stage
-------------------------------

Figures of the stage's own extraction, in ps; "flow" is the func mode's
view in the stage, "shift" the shift mode's.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before: setup SS, hold SS, hold FF (flow); hold FF (shift)
     - Repair
     - Routed again
     - Markers of the router's checker on routed nets, by round
     - After: setup SS, hold SS, hold FF (flow); hold FF (shift)
   * - 1 (18:37 to 19:21)
     - +23.3, -3.8, -8.4; -0.4
     - 91 hold buffers
     - 2,118 nets, 250 of them freed from held wiring
     - 253, 72, 39, 34
     - +4.1, +36.2, +14.1; +14.4
   * - 2 (19:22 to 20:02)
     - +4.1, +36.2, +14.1; +14.4; 414 pins over the 320 ps slew limit,
       up to 560.6 ps, on the loads of new nets with many sinks
     - 106 cells added (slew buffers and 2 hold buffers), 22 resized
     - 603 nets, 198 freed
     - 180, 75, 28, 21
     - -4.5, +36.1, +14.9; +14.9

The first pass timed the new nets without wiring, so their load showed only
on the first pass's wiring; the second pass repaired slew, and its buffers
were timed on wiring only by sign-off. The wiring check then passed:

.. code-block:: text

   eco_wire_check: 65721 nets before, 66203 after, 2798 listed as rerouted
   eco_wire_check: 63747 untouched nets with unchanged wiring
   eco_wire_check: PASS

151,959 of the start database's fill cells went back in place; 936 sat under
new cells. Final database at 20:04, GDS at 20:08.

Checks
------

The project's own checks passed: the frozen exceptions regenerated from the
run equal the committed file, ``XPROP PASS``, ``SCAN PASS`` (every chain with
the new flops), ``check_floorplan: PASS``, ``TARGETS PASS`` and ``READY PATH
PASS: 197 endpoints, worst setup +137.4 ps, worst hold +42.3 ps``.

Sign-off (``signoff run signoff/kromeriz_pnc_eco.toml``, 16 min):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst eco__085209_/A1 0.3304 ns (at most 0.32), _086911_/A1 0.3252 ns
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.004459 ns, u_gram.gram_half$_DFFE_PP_/QN to u_gram.next_start[4]$_DFF_P_/D; 1 of 19543 endpoints miss
   FAIL  frozen       5 of 6 items passed
         fail placement: 3 changes: _085753_ (was 263.466 30.51 MX, is 263.412 30.51 MX), _086111_ (...), _086186_ (...)
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (115.34, 15.72)
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1: _001635_ and _045326_ at 115.335 15.720 um
   SIGNOFF FAIL kromeriz_pnc-eco (not signed off): 24 passed; failed: frozen, routing, drc, slack, electrical

Everything else passed, among it equivalence with the resynthesized RTL,
RTL against netlist (24 of 29,732 points on random cycles), gate-level
simulation, the bench, mutants, coverage, crossings, LVS, IR drop and the
goals: 856 cells added (at most 1,500), 374 removed, 22 resized, 3 moved,
2,779 nets routed again (at most 3,000). Hold at FF is +14.9 ps in both
modes, past the 10 ps aim of review finding R2 on sign-off's own
extraction; setup at SS is -4.5 ps, cell area 9,345.9 um2, wire length
454,428 um, power 85.0 mW, 66,439 placed cells.

Causes, and what change-4 does about them
-----------------------------------------

- Setup and slew: the second pass repaired slew to the limit in its own
  view and repaired setup only where its estimates showed a miss; its
  buffers' wiring was first timed at sign-off. The worst setup path is old
  logic (``u_gram``), not the change's. A third pass now runs on the second
  pass's wiring, and as the last pass it repairs slew and capacitance with a
  10% margin and setup to 10 ps, without taking out start buffers.
- Frozen placement: three start cells drove new loads; the second pass
  upsized them for slew, and the legalizer moved each by one site. Start
  cells that the repair resized and moved are now named in the frozen
  exceptions with their reason, next to the removed cells, by the same
  generator.
- The corner-spacing marker sat between two nets that the first pass
  routed; the checker named it at the end of pass 1, and pass 2 did not
  look at it since neither net was its own. The last pass now runs the
  router's checker on its input and routes again every net named beside a
  net of the earlier passes.

The run's figures were written to the clone's ``runs/signoff.csv`` by
``--record`` and are not committed, since the run failed.

Release 1.1 in the same build folder
------------------------------------

After the run, the clone took commit a634593 (ECO scripts and run records
only) and ran ``make signoff FLOW_THREADS=14 THREADS=6`` in the same build
folder, beside run change-4's third pass and sign-off. Every flow stage was
up to date by its digest, and every step passed: ``XPROP PASS``, ``SCAN
PASS``, ``check_floorplan: PASS``, ``TARGETS PASS``, ``SIGNOFF PASS
kromeriz_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, ``READY PATH PASS: 171 endpoints, worst setup +141.5 ps, worst
hold +43.2 ps``, ``make signoff: every step passed``. Release 1.1 stays as
signed off, on the database of SHA-1 ``cb7f31adf3d0``.
