route-6: the closure flow to GDS with the ECO stage, signed off
=================================================================

Route-6 is the flow built from an empty build folder on a clean clone of
commit a9a5e55, on the RTL frozen at 2be60d5, with ``make final
FLOW_THREADS=12``, alone on the machine. It is the first run with the tree
stage's move of an inner node's registers (commit 87e305a) and the first
to pass through the ECO stage. The stage's router failed on its first try
(run eco-2); the stage was changed to repair only on a miss (commits
20cfc62 and 1b769c0), and ``make final`` ran again. The stamps of the
stages found synthesis to routing up to date, so only the ECO stage, fill
and the final stage ran again. ``make signoff THREADS=14
SIGNOFF_ARGS=--record`` then ran on commit 9f63175, which empties the
pending list, and ``runs/signoff.csv`` is recorded from that run.

Sign-off
--------

::

   SIGNOFF PASS kromeriz_pnc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

``record`` is not applicable because the run wrote the file. Every step of
``make signoff`` passed: the four-state reset check (``XPROP PASS``), the
scan shift of all eight chains on the routed netlist (``SCAN PASS``), the
floorplan check, the targets check (SLVT share 13.50%, signal wiring on M2
to M7 only) and the ready-path check on sign-off's SS parasitics (``READY
PATH PASS: 171 endpoints, worst setup +141.6 ps, worst hold +43.1 ps``).

Before the whole run, ``signoff run --only clocks,electrical`` on the same
database found both classes met, with only the two pending rows failing
(nothing failed under them any more). The rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-5
     - route-6
   * - setup, func, SS
     - +28.4 ps
     - +22.6 ps (``est_valid`` to ``u_est_load.word_count[1]``)
   * - setup, func, TT / FF
     - not recorded
     - +141.1 / +198.3 ps
   * - hold, func, FF
     - +0.2 ps
     - +2.7 ps (``u_buf_l1_s1_odd.request_wdata[11]`` to the macro's ``wd_in[11]``)
   * - hold, func, SS / TT
     - +13.7 / +9.0 ps
     - +16.9 / +11.0 ps (``fft0_valid`` to ``u_ingress0.sample_valid``)
   * - setup, shift, SS
     - +613 ps
     - +611.3 ps
   * - hold, shift, FF
     - +0.2 ps
     - +2.7 ps (the same path as in func mode)
   * - clock skew (sign-off)
     - 65.8 ps
     - 61.1 ps
   * - port-register skew, func, SS (bar 44.45 ps)
     - 30.5 ps
     - 13.4 ps (``u_est.request_wdata[33]``)
   * - clock slew at TT (bar 60 ps)
     - 78.2 ps on 1 of 9,537 pins
     - 30.5 ps, 0 pins over
   * - slew, every net (bar 320 ps)
     - 547 ps on 3 ``test_mode`` pins
     - 295.3 ps at SS, 0 pins over
   * - capacitance, every net
     - within the bar
     - 15.4 fF at FF against 23.04 fF
   * - rtl
     - no register differs
     - no register differs; 23 of 29,600 points rest on 64 random runs of 20,000 cycles
   * - placed cells
     - 65,687
     - 65,711
   * - standard-cell area
     - not recorded
     - 9,274.6 um2 (53.6% with the macros)
   * - wire length, vias
     - 426,541 um
     - 426,923 um, 619,768 vias
   * - router violations, DRC deck, LVS
     - 0, clean, match
     - 0; the deck's 258 rules clean on its 149 of 744 windows; 0 opens and shorts of 65,475 nets
   * - IR drop, static
     - 1.17%
     - 1.15% on VSS (7.22 mV), 0.85% on VDD
   * - power, SS, workload
     - 84.9 mW
     - 84.9 mW (macros 54.2 mW, clock 11.4 mW)
   * - SLVT share
     - 13.50%
     - 13.50%
   * - sweep, ready withheld on a quarter of cycles
     - 75.6% at 75.6%
     - 75.6% at 75.6% (run backpressure, seed 1), gap 0 points

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5
     - route-6
   * - tree stage
     - 65 leaf drivers moved, 48 added
     - 65 moved, 50 added, the registers of 2 inner nodes moved
   * - tree, hold buffers
     - 1,437 (879 endpoints)
     - 1,446 (948 endpoints)
   * - tree, WNS / hold (placement estimate)
     - +2.36 / +8.36 ps
     - +1.52 / +4.78 ps, 6 min 23 s
   * - global route
     - +2.12 ps, no overflow, 533,229 um
     - +0.86 ps, hold +15.00 ps, no overflow, 533,644 um, 98 hold buffers, 8 min 33 s
   * - detailed route
     - 13,445, 1,210, 451, 5, 0 in 1 h 10 min at 10 threads
     - 13,701, 1,220, 429, 2, 0 in 35 min at 12 threads, 31.8 GB
   * - ECO stage, extracted
     - not run
     - setup +22.4 ps at SS, hold +2.7 ps at FF (flow mode), +5.3 ps (shift view); no miss, so nothing repaired
   * - ECO wiring check
     - not run
     - PASS, 65,475 nets unchanged

The stage's log counts the inner nodes whose registers moved but does not
name them. On route-5's placement, where the same tree stage gave the same
counts and figures, they were ``clknet_4_13_0_lanes[0].u_lane.gated_clk``
(the node of route-5's 78.2 ps pin) and ``clknet_leaf_1_clk``. The worst
clock pin at TT is now ``u_buf_l1_s1_odd.request_wdata[20]`` at 30.5 ps.

Clock arrival by group
----------------------

``make clock-groups`` on the final database with sign-off's parasitics,
func mode, no derates (late arrival of the rising edge, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Target (specification, section Clock skew)
     - SS
     - FF
   * - ``clk`` register leaves, skew
     - at most 80 ps at SS, 50 ps at FF
     - 28.0
     - 16.8
   * - ``clk`` clock-gate branches, skew within one branch
     - at most 10 ps at FF
     - 8.9 to 57.8
     - 6.5 to 37.3 (10 of 14 branches over)
   * - all ``clk`` registers, skew
     - at most 80 ps at SS, 50 ps at FF
     - 63.9
     - 40.4
   * - ``clk`` port registers, farthest from the register mean
     - within 44.45 ps
     - -14.0
     - -8.2
   * - macros, from the register mean
     - -40 to 0 ps
     - -41.8 (``u_est.u_macro``) to -18.2
     - -24.6 to -5.6
   * - all ``hclk`` registers, skew
     - at most 80 ps at SS, 50 ps at FF
     - 29.1
     - 22.4

Two of the specification's own tree targets are missed, and neither is a
sign-off bar: the skew within a clock-gate branch (the lane's main branch of
1,705 flops spans 37.3 ps at FF), and the macro ``u_est.u_macro``, 1.8 ps
earlier at SS than the 40 ps the target allows. The branch spread costs
hold buffers on the scan links; the early macro clock costs nothing in
timing (its request paths have their setup slack).

The ECO stage
-------------

The ECO stage of commit a9a5e55 put in 33 cells and sent 73 nets to its
router, which ended its first pass with 1,761,503 violations and crashed
(run eco-2). The stage now repairs only when the extracted database misses
a bar (hold or setup below 0 in either mode and corner, or a slew or
capacitance violation). Route-6 has no miss, so the stage passed the
router's file on unchanged and the wiring check compared all 65,475 nets
equal. Hold at FF therefore stands at +2.7 ps, not at the 10 ps margin that
a repair would have given.

Open
----

- The ECO stage's router path has not worked on any run (eco-1, eco-2), so
  a database that misses a bar after routing would stop the flow. Run eco-3
  tried the repair in the routing stage's own session instead.
- Hold at FF is +2.7 ps in the block. The top's clock arrives at the
  block's pin with its own spread, and the integration notes give the
  block's insertion delay and skew for balancing.
- The specification's tree targets for skew within a clock-gate branch
  and for the earliest macro are missed, as the table above shows.

Pictures: ``route-6.png`` (cells and signal wiring) and
``route-6-congestion.png``, from ``make layout-pictures``.
