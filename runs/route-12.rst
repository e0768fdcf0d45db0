route-12: the repaired RTL laid out from an empty build folder
==============================================================

Route-12 lays out the RTL with the realignment and reset repairs, the
shift-mode constraints that leave ``scan_en`` free and the fitted timing
models. ``make signoff FLOW_THREADS=14 THREADS=14 SIGNOFF_ARGS=--record``
ran at commit 79cbbd9 with ``build/`` linked to a new, empty folder, alone on
the machine but for a bench and mutant run at three threads.

Stages up to routing
--------------------

Synthesis took 1 min, placement 8 min, the tree 3 min and global route
5 min. Detailed routing took 19 min 8 s at 14 threads with a peak of
32.4 GB, and went from 13,548 violations after its first pass to 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Database SHA-1, first 12 digits
   * - placement
     - +27.7
     - 
     - c93af620ac91
   * - tree
     - +0.2
     - +7.8
     - c292e2dbd689
   * - global route
     - +1.7
     - +15.0
     - 084b3808ec2a
   * - detailed route (the ECO stage's extraction)
     - +26.7
     - -2.2
     - 93923bd95f7a

The synthesized database is ``50012ae25a0f``. Placement has 70,850
instances with the taps, and the slack at placement is 8.8 ps better than
release 1.1's (+18.9 ps), so the slot control's added start decision costs
nothing that the flow could see.

ECO stage and the first sign-off
--------------------------------

The ECO stage's first pass found two misses (hold at FF in both modes) and
added 269 cells; its second pass added 31 for the two hold checks under its
10 ps margin. After them setup was +26.4 ps at SS and hold +2.6 ps at FF,
where ``u_buf_l0_s0_odd.u_macro/wd_in[6]`` stayed at +2.56 ps through both
passes. The wiring check passed (1,149 nets listed as rerouted, 65,057
others unchanged).

Sign-off failed on three checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 549 s
           fail slew/func/TT: 91.511 ps (at most 60), u_buf_l1_s1_odd.request_wdata[6]$_DFF_P_/CLK; 6 of 9591 pins over
   FAIL  drc          3 of 4 items passed, 809 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (158.18, 85.99) in kromeriz_pnc; stock blocks have none
   FAIL  routing      5 of 7 items passed, 878 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _036148_ and net5818 at 125.274 121.599 um
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _000843_ and net5561 at 158.175 85.993 um
   SIGNOFF FAIL kromeriz_pnc (not signed off): 25 passed; failed: routing, drc, clocks

Every other check passed: setup +26.1 ps at SS, hold +2.6 ps at FF in both
modes, the bench, equivalence, crossings (with ``hresetn`` declared
synchronous), coverage, mutants, gate-level simulation and the rest.
``make signoff``'s own checks all passed, the ready path among them (210
endpoints, worst setup +50.4 ps).

Causes
------

The six pins over the clock slew bar are the request flops of bits 6 to 10 and 12
of ``u_buf_l1_s1_odd``, in one column at x = 269.7 um from y = 103 to 152 um.
The tree built them a leaf whose wire buffer ``wire7744`` stands at (247.8,
62.9) um, 40 to 90 um away, so the slew at the far pins is set by the wire.
The net was so from the tree stage on, and no repair touches a clock net.
Only these six pins exceed 45 ps at TT.

Both corner spacings lie beside nets that the first ECO pass routed
(``_036148_`` and ``_000843_``), and the checker named them after that
pass. The second pass routes only its own nets, so nothing routed them
again. Release 1.2's change met the same fault (run change-3) and added a
closing pass for it, but only to its own flow.

Fix
---

The flow gains a closing ECO pass as a stage of its own, ``close``, between
the ECO stage's two passes and the final stage. It runs the router's
checker on the second pass's database and routes again, with its own nets,
every net named by a marker beside a net of the earlier passes
(``change_markers.tcl``, ``change_eco.tcl``). It repairs slew and
capacitance with a 10% margin, and it gives each clock leaf whose sinks are
over 60 ps at SS a buffer of the driver's type at the centre of its sinks
(``clock_leaf.tcl``); the slow corner's clock slew is at least TT's, and at
SS too only ``net7743`` was over 50 ps. The wiring check and the fill move
to the end of the new stage.

The stages up to the ECO stage's second pass were not run again: their
inputs are unchanged, and the second pass's database, written as
``5_2_route.odb`` before the change, was copied to the stage's new output
name ``5_2_eco_2.odb``.

First closing pass
------------------

At commit 3dadd8a the closing pass found 13 nets named by markers beside
the earlier passes' nets and the one clock leaf, buffered it with
``clkleaf_010244`` at (269.7, 127.4) um, added 35 cells in all and routed
95 nets again. Its fourth round left three corner spacings, all between
``net5388``, which its third round had freed from held wiring, and held
nets around it:

.. code-block:: text

   clock_leaf: net7743 of wire7744 buffered by BUFx12f_ASAP7_75t_SL at 269.676 127.440 um for 6 sinks
   eco:   Corner Spacing on M2 at 119.226 73.341 um: _036374_ net5388
   eco:   Corner Spacing on M2 at 122.090 71.415 um: _035786_ net5388
   eco:   Corner Spacing on M3 at 124.299 83.262 um: _036490_ net5388
   eco after: flow slow setup 26.2 ps hold 39.4 ps
   eco after: flow fast setup 207.8 ps hold 12.6 ps
   eco_wire_check: PASS

Sign-off then passed the clocks check (worst clock slew 28.6 ps at TT) and
failed only on those three markers:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 912 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (119.23, 73.34) in kromeriz_pnc; stock blocks have none
   FAIL  routing      5 of 7 items passed, 1002 s
           fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _035786_ and net5388 at 122.090 71.415 um, _036374_ and net5388 at 119.226 73.341 um
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _036490_ and net5388 at 124.299 83.262 um
   SIGNOFF FAIL kromeriz_pnc (not signed off): 26 passed; failed: routing, drc

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - After two passes
     - After the first closing pass
   * - Setup at SS
     - +26.1 ps
     - +26.1 ps
   * - Hold at FF, both modes
     - +2.6 ps
     - +12.6 ps
   * - Hold at SS, TT
     - +22.3 ps, +13.5 ps
     - +39.4 ps, +23.0 ps
   * - Clock slew at TT
     - 91.5 ps (6 of 9,591 pins over 60 ps)
     - 28.6 ps
   * - Corner spacings
     - 2
     - 3
   * - Placed cells
     - 66,438
     - 66,473
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20 (bench with ``realign_split``)

The router holds every other net's wiring as fixed and does not judge
corner spacing against it, so a net freed in the last round can end beside
held wiring in breach. At commit d416a85 a second closing pass (stage
``close2``) takes the first one's database, whose copy is its input
``5_2_eco_3.odb``, and routes those nets again.

Second closing pass
-------------------

At commit d416a85 the second closing pass found nine nets named by markers
beside the earlier passes' nets, added 11 cells in its 10% slew repair and
routed 57 nets again, 8 of them freed from held wiring. Its third round
ended with no marker that names a routed net and a held one, and no
corner spacing among the markers that name only routed nets, so the loop
stopped there:

.. code-block:: text

   change_markers: 9 nets named by markers beside nets of the earlier passes
   eco: round 3, the router's checker found 549 markers, 27 of them naming a net routed again
   eco: round 3, held nets to free: 0 ()
   eco after: flow slow setup 26.1 ps hold 39.4 ps
   eco after: flow fast setup 207.5 ps hold 14.9 ps
   eco_wire_check: 65906 nets before, 66252 after, 1262 listed as rerouted
   eco_wire_check: PASS

The sign-off run of ``make signoff`` then failed only on the two pending
rows for routing and DRC, which the tree held while it ran and under which
nothing failed any more. Every own check of ``make signoff`` passed
(``XPROP PASS``, ``SCAN PASS``, every register clocked in shift mode,
``check_floorplan: PASS``, ``TARGETS PASS``, ``READY PATH PASS: 210
endpoints, worst setup +51.3 ps, worst hold +56.7 ps``). With the rows
removed, ``signoff run signoff/kromeriz_pnc.toml -j 14 --record --out
build/signoff/kromeriz_pnc`` on the same final database (SHA-1
bb7c761d5039, netlist f2b8403a52b0) passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 908 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 979 s
   SIGNOFF PASS kromeriz_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - After two passes
     - After the second closing pass
   * - Setup at SS
     - +26.1 ps
     - +26.1 ps
   * - Hold at FF, both modes
     - +2.6 ps
     - +14.9 ps
   * - Clock slew at TT
     - 91.5 ps
     - 28.6 ps
   * - Worst slew, every net
     - 278.2 ps
     - 278.0 ps
   * - Corner spacings
     - 2
     - 0
   * - Placed cells
     - 66,438
     - 66,484
   * - Power at SS
     - 85.2 mW
     - 85.2 mW

Its figures are the rows of ``runs/signoff.csv``. The release run, the views
and their read-back, and the clock-tree targets of the specification were
not run on this database, and no run from an empty build folder has been
made with the closing stages.

.. figure:: route-12-small.png

   The final database after the second closing pass (SHA-1 bb7c761d5039),
   written by ``$PYTHON_EXE runs/small_picture.py FINAL.odb
   runs/route-12-small.png``. The floorplan is release 1.1's: the eight
   bank macros in a row along the north edge with the estimate macro
   between them, and the logic below them and in the channel.

Release run
-----------

At commit a08c266, which adds the passing run's rows to
``runs/signoff.csv``, with the checkout clean::

    signoff run signoff/kromeriz_pnc.toml -j 14 --release --out build/signoff/release

.. code-block:: text

   PASS  routing      6 of 6 items passed, 850 s
   PASS  drc          3 of 3 items passed, 902 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kromeriz_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
