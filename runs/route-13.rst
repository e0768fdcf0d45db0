route-13: one make signoff from a clean checkout
================================================

Route-13 builds the delivered database in one run. At commit cc3d59a a
clean clone of the repository, with ``build/`` linked to a new, empty
folder, ran::

    make signoff FLOW_THREADS=14 THREADS=14 SIGNOFF_ARGS=--record

alone on the machine. Every stage ran in that one command, from synthesis
through detailed routing, the ECO stage's two passes, the two closing
passes (stages ``close`` and ``close2``) and the final stage to GDS, then
the project's own checks and the whole sign-off run.

Stages
------

The stages' databases up to detailed routing equal route-12's byte for
byte (SHA-1, first 12 digits):

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Wall time (14 threads)
   * - synthesis
     - 50012ae25a0f
     - 4 min
   * - placement
     - c93af620ac91
     - 18 min
   * - tree
     - c292e2dbd689
     - 8 min
   * - global route
     - 084b3808ec2a
     - 11 min
   * - detailed route
     - 93923bd95f7a
     - 43 min (peak 32.6 GB)
   * - ECO stage, two passes
     - 8689ef6ceba2
     - 155 min
   * - first closing pass
     - 9c5345dee464
     - 88 min
   * - second closing pass
     - a9f8feebaae9
     - about 50 min
   * - final
     - bb7c761d5039 (netlist f2b8403a52b0)
     - 5 min

The machine ran this run about twice as slowly as route-12's: detailed
routing took 43 min against 19 min, with the same violations after each
pass (13,548 after the first) and none at the end.

The ECO and closing passes printed the same decisions as route-12's:
the second ECO pass ended at setup +26.8 ps at SS and hold +2.6 ps at FF;
the first closing pass found 13 nets named by markers beside the earlier
passes' nets, buffered the clock leaf ``net7743`` with a
``BUFx12f_ASAP7_75t_SL`` at (269.676, 127.440) um and freed ``net5388`` in
its third round; the second found 9 nets and ended its third round with no
held net to free:

.. code-block:: text

   eco after: flow slow setup 26.1 ps hold 39.4 ps
   eco after: flow fast setup 207.5 ps hold 14.9 ps
   eco_wire_check: 65906 nets before, 66252 after, 1262 listed as rerouted
   eco_wire_check: 64990 untouched nets with unchanged wiring
   eco_wire_check: PASS

The final database and its netlist equal route-12's byte for byte (SHA-1
bb7c761d5039 and f2b8403a52b0), as does the layout picture
``route-13-small.png``.

Own checks and sign-off
-----------------------

Every own check of ``make signoff`` passed:

.. code-block:: text

   XPROP PASS
   workload, realign_no_first, realign_extra_first, realign_cut_short,
     lost_symbols, realign_split, reset_commit: pass (two lanes)
   9582 scan flops on 8 chains; chains 0 to 5 1237 flops, chain 6 1235,
     chain 7 925 (hclk), each inverting; SCAN PASS
   shift clocks: every register, clock gate and macro on the clk and hclk
     trees has its clock
   floorplan utilization % 52.93 ok
   slvt share % 14.11 <= 32 ok; TARGETS PASS
   READY PATH PASS: 210 endpoints, worst setup +51.3 ps, worst hold +56.7 ps, 0 failures
   make signoff: every step passed

The sign-off run:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  slack        36 of 36 items passed, 340 s
   PASS  crossings    8 of 8 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 878 s
   PASS  rtl          7 of 7 items passed, 1312 s
           note: not a full proof: 24 of 29762 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1385 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1521 s
   PASS  drc          3 of 3 items passed, 1526 s
   SIGNOFF PASS kromeriz_pnc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal route-12's: setup +26.1 ps at SS; hold +14.9 ps at FF in
both modes, +39.4 ps at SS and +23.0 ps at TT; shift-mode setup +605.8 ps
at SS; clock skew 88.7 ps and clock slew 28.6 ps at TT; 66,484 placed
cells; IR drop 1.01% (6.38 mV) on ``VSS`` and 0.93% (5.86 mV) on ``VDD``;
85.2 mW, of it 54.2 mW in the macros. Writing the record left
``runs/signoff.csv`` unchanged, so the clone stayed clean.

The clone's parent folder holds no locked limits, so sign-off's lock check
had nothing to compare there and reported it as not applicable. ``signoff
lock`` in the project's working copy, whose ``signoff/`` equals cc3d59a's,
passed (``LOCK PASS``, 0 of 1 locked files missing or changed).

Release run
-----------

In the same clone, still clean at cc3d59a, after ``make signoff``::

    signoff run signoff/kromeriz_pnc.toml -j 14 --release --out build/signoff/release

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1592 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kromeriz_pnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 27 min (the DRC deck, 1,592 s, was the longest).

Views
-----

``make -o final views`` and ``make -o final views-check`` ran in the same
clone on the final database while the sign-off run went on; each corner
ran in sessions of its own. They wrote the 12 views and read every one
back:

.. code-block:: text

   views: ss model setup moved at 229 ports, most 337.00 ps at rst_n
   views: ss model hold moved at 228 ports, most 601.14 ps at hrdata[6]
   views: ff model setup moved at 229 ports, most 221.66 ps at rst_n
   views: ff model hold moved at 228 ports, most 313.35 ps at hrdata[7]
   views: 12 views in .../build/views
   views-check: GDS kromeriz_pnc 302.994 x 233.550 um, LEF 302.994 x 233.55 um
   views-check: 265 signal pins, supplies VDD VSS on M9
   views-check: 0 port figures with more slack through the SS model than on the database
   views-check: 0 port figures with more slack through the FF model than on the database
   views-check: every view read back

Through the models every port has at most 0.06 ps less slack than on the
database, at SS and FF. Through the netlist with its parasitics and the
hand-off constraints, every port group's worst setup and hold slack is
within 0.1 ps of the database's, in func and shift mode at SS and FF. The
least hold at a port is 16.1 ps at FF on the FFT inputs, in both modes.

.. list-table:: Clock insertion delay from the block's pin (views, func and shift mode alike)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest to latest (ps)
   * - ``clk``
     - SS
     - 8,661
     - 362.6
     - 316.5 to 405.2
   * - ``clk``
     - FF
     - 8,661
     - 233.3
     - 203.8 to 259.3
   * - ``hclk``
     - SS
     - 930
     - 179.6
     - 165.2 to 197.6
   * - ``hclk``
     - FF
     - 930
     - 111.8
     - 99.6 to 128.5

Clock groups
------------

``make clock-groups FLOW_THREADS=2`` in the clone, after the sign-off run,
with sign-off's parasitics and no derates, against the targets of the
specification (section Clock skew):

.. code-block:: text

   SS clk: register leaves 5960 skew 29.0; clock-gate branches 2701 skew 91.7;
           registers 8661 321.4 to 413.1 ps, skew 91.7; macros -38.3 to -14.9 ps
           from the mean; port register farthest from the mean -13.2 ps
   FF clk: register leaves skew 20.4; registers 8661 206.7 to 264.5 ps, skew 57.8;
           branch skew 9.5 to 53.4 ps (u_buf_l1_s1_odd 53.4); macros -22.3 to
           -2.9 ps; port register farthest +10.9 ps
   hclk:   930 registers, skew 33.7 ps at SS and 30.2 ps at FF

Two targets are missed: all ``clk`` registers (91.7 ps at SS and 57.8 ps at
FF, against 80 and 50) and the skew within a clock-gate branch (over 10 ps
at FF on 13 of 14 branches). The leaves, the port registers, the macros
(now within -40 to 0 ps, ``u_est.u_macro`` at -38.3 ps) and ``hclk`` meet
theirs. Sign-off's clock checks pass.

Cell and hold-buffer counts
---------------------------

Read afterwards from route-13's stage databases in the clone's build
folder, for the specification (sections Size and lanes, Clock skew). Placed
cells are every instance but the macros, the ``TAPCELL`` taps and the
fillers, and a hold buffer is a ``BUF`` instance named ``hold<n>``; these
two counts were taken by a short OpenROAD loop over the instances that is
not kept in the repository. The final count equals sign-off's placed-cell
figure. The scan-link columns are from ``flow/scripts/scan_hold_buffers.tcl``
(specification, section Clock skew).

.. code-block:: text

   database                 placed cells  hold buffers  on scan links  SI only  scan flops behind one
   3_place.odb                    61,972             0
   4_cts.odb                      65,841         1,747            333      311                    296
   5_1_grt.odb                    66,138         2,022            376      346                    325
   5_2_route_pre_eco.odb          66,138         2,022
   5_2_eco_2.odb (eco)            66,438         2,322
   5_2_eco_3.odb (close)          66,473         2,356
   5_2_route.odb (close2)         66,484         2,367
   6_final.odb                    66,484         2,367            494      449                    427

The closing pass ``close`` also added one clock-leaf buffer,
``clkleaf_010244`` (``BUFx12f_ASAP7_75t_SL``). The scan-link buffers of the
final database take 36.01 um2, against 9,340.4 um2 of standard cells, and
the database has 9,582 scan flops. The ORFS synthesis report
(``synth_stat.txt``) counts 62,463 cells, and the floorplan sizing of the
log gives cells 8,781.8 um2, macros 27,798.1 um2 and taps 351.0 um2, 53.05%
of the frozen core.

CI rehearsal
------------

``HOME=$(mktemp -d) bash .ci/run`` on a clean clone of aa857d7, whose
changes after cc3d59a are documents, run records and the picture only:
12 passed, 0 failed, 2,061 s. Its placed database has route-13's SHA-1
(c93af620ac91).

