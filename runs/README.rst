Runs
====

One row per flow run that decided something. Slack and hold are the worst
at the stage reached, at SS for setup and FF for hold where the stage reports
both. Area is standard-cell area without the macros. Each run has a short
record in this folder.

``signoff.csv`` is written by the sign-off run itself (``make signoff
SIGNOFF_ARGS=--record``, that is ``signoff run --record``), and holds the
main figures of run route-12, which route-13 wrote again unchanged;
sign-off's record check compares later runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-1
     - snapshot before 2d34026
     - global placement
     - -248.6
     - -154.6
     - -10.5
     - not routed
     - not routed
     - 90,491
     - 12,295
     - place-1.rst
   * - place-2
     - f15b6d8
     - detailed placement
     - +3.0
     - 0.0
     - -11.5 (ideal clocks)
     - not routed
     - not routed
     - 60,905
     - 8,628
     - place-2.rst
   * - place-3
     - 2be60d5
     - detailed placement (CI)
     - +30.4
     - 0.0
     - -11.5 (ideal clocks)
     - not routed
     - not routed
     - 61,528
     - 8,719
     - place-3.rst
   * - route-1
     - 2be60d5
     - detailed route, first pass
     - +2.73 (global route)
     - 0.0
     - +12.54 (clock tree)
     - 0
     - 13,779 after pass 1, not finished
     - 70,596
     - 9,830
     - route-1.rst
   * - route-2
     - 2be60d5
     - GDS, whole sign-off run
     - +25.4 (sign-off)
     - 0.0
     - -18.1 (sign-off, FF)
     - 0
     - 0 router, 0 deck (149 of 744 windows)
     - 70,596
     - 9,570
     - route-2.rst
   * - route-3
     - 2be60d5 (flow 73929a1)
     - GDS, whole sign-off run, recorded
     - +23.0 (sign-off)
     - 0.0
     - -23.1 (sign-off, FF); -49.6 in shift mode
     - 0
     - 0 router, 0 deck (149 of 744 windows)
     - 69,392
     - 9,400
     - route-3.rst
   * - route-4
     - 2be60d5 (flow 9632516)
     - detailed route pass 2, stopped
     - +1.68 (global route)
     - 0.0
     - 15 ps margin met (global route)
     - 0
     - 13,524 after pass 1, 1,294 after pass 2
     - 69,240
     - 9,737
     - route-4.rst
   * - place-4
     - 2be60d5 (flow 94999f0 and trials)
     - global route
     - +0.15 (global route)
     - 0.0
     - +15.02 (global route, FF)
     - 0
     - not routed
     - 66,558
     - 9,569
     - place-4.rst
   * - route-5
     - 2be60d5 (flow 2763b29)
     - GDS, whole sign-off run, recorded
     - +28.4 (sign-off)
     - 0.0
     - +0.2 (sign-off, FF); +0.2 in shift mode
     - 0
     - 0 router, 0 deck
     - 65,687
     - 9,271
     - route-5.rst
   * - eco-2
     - 2be60d5 (flow a9a5e55), route-6's routed database
     - ECO router pass 1, crashed
     - +22.4 (extracted, before repair)
     - 0.0
     - +2.7 (extracted, FF, before repair)
     - 0
     - 1,761,503 in the ECO router's pass 1
     - 65,711 + 33
     - 9,275
     - eco-2.rst
   * - route-6
     - 2be60d5 (flow 1b769c0)
     - GDS, whole sign-off run, recorded, release run
     - +22.6 (sign-off)
     - 0.0
     - +2.7 (sign-off, FF); +2.7 in shift mode
     - 0
     - 0 router, 0 deck
     - 65,711
     - 9,275
     - route-6.rst
   * - eco-3
     - 2be60d5 (flow 9f63175 with the trial hook), route-6's global route
     - routing stage with an in-session ECO (trial)
     - +23.4 (extracted, after the ECO)
     - 0.0
     - +6.2 (extracted, FF, after the ECO)
     - 0
     - 0 after the ECO's second router call
     - 65,711 + 33
     - 9,275
     - eco-3.rst
   * - eco-4
     - 2be60d5 (flow 0b63f39 with the ECO scripts in working forms), route-6's routed database
     - ECO stage, one pass (trial of the held-wiring router path)
     - +22.4 (extracted, after the ECO)
     - 0.0
     - +6.4 (extracted, FF, after the ECO)
     - 0
     - 0 after the ECO's router; wiring check PASS on 64,982 nets
     - 65,711 + 231
     - not recorded
     - eco-4.rst
   * - route-7
     - 2be60d5 (flow 16ed3ad; stages to routing those of route-6)
     - GDS, whole sign-off run, not signed off (routing, drc)
     - +22.2 (sign-off)
     - 0.0
     - +6.4 (sign-off, FF)
     - 0
     - 0 router; 69 corner-spacing in sign-off's routing check, 29 deck markers
     - 65,711 + 245
     - 9,292
     - route-7.rst
   * - route-8
     - 2be60d5 (flow 349b3f8; stages to routing those of route-6)
     - GDS, whole sign-off run with the record check; route-6's database again
     - +22.6 (sign-off)
     - 0.0
     - +2.7 (sign-off, FF)
     - 0
     - 0 router, 0 deck
     - 65,711
     - 9,275
     - route-8.rst
   * - eco-5
     - 2be60d5 (flow c3212b9 with the trial forms), route-7's ECO output
     - the router's checker on given-back wiring; the repair's estimate traced
     - not timed
     - not timed
     - +6.38 at ``wd_in[3]`` (extracted, FF), counted +29.08 by the repair
     - 0
     - 86 checker markers naming a routed net, 69 of them corner spacing
     - 65,711 + 245
     - not recorded
     - eco-5.rst
   * - eco-6
     - d3e24d3 (trial on route-11's pass-1 output)
     - hold repair traced net by net, with and without ``eco_repair_hold``
     - +22.2 with ``eco_repair_hold -setup_margin 60`` (estimated, SS)
     - not timed
     - +6.37 as the stage repairs, +15.0 with ``eco_repair_hold`` (estimated, FF)
     - not routed
     - not routed
     - pass-1 output + 15 (stage) or + 24
     - not recorded
     - eco-6.rst
   * - change-1, change-2
     - 40fa5b2, functional ECO of release 1.2 (``make eco-signoff``)
     - stopped before the ECO's layout was written (machine shut down; session stop)
     - +23.3 (estimated, flow mode SS, pass 1 before repair, change-1)
     - not timed
     - -8.4 (estimated, FF, pass 1 before repair, change-1)
     - not routed to the end
     - not routed to the end
     - not written
     - not recorded
     - change-1.rst
   * - change-3
     - 40b5e5c, functional ECO of release 1.2 (``make eco-signoff`` from an empty build folder, two passes)
     - GDS, whole sign-off run: SIGNOFF FAIL (frozen, routing, drc, slack, electrical)
     - -4.5 (sign-off)
     - -0.004
     - +14.9 (sign-off, FF); +14.9 in shift mode
     - 0
     - 0 router; 1 corner spacing (sign-off's routing check and deck)
     - 66,439
     - 9,346
     - change-3.rst
   * - change-4
     - a634593, third (closing) pass on change-3's second-pass database, then final, GDS and ``make eco-signoff`` at 5f26408
     - GDS, whole sign-off run: SIGNOFF FAIL (electrical: slew on 4 pins, up to 331.1 ps; routing and drc: 1 corner spacing)
     - +20.9 (stage's extraction, after the third pass); 36 of 36 slack items pass at sign-off
     - 0.0
     - +15.0 (stage's extraction, FF, both modes)
     - 0
     - 0 router; 1 corner spacing (sign-off's routing check)
     - see change-4.rst
     - see change-4.rst
     - change-4.rst
   * - change-5
     - 92dd5dd, ``make eco-signoff`` from an empty build folder (four passes); sign-off again at b0113c2
     - GDS, whole sign-off run: SIGNOFF PASS (29 passed) after the exceptions file gained the resized start cell
     - +20.9 (sign-off)
     - 0.0
     - +15.0 (sign-off, FF, both modes)
     - 0
     - 0 router; deck clean on its windows
     - 66,478
     - 9,349
     - change-5.rst
   * - route-9
     - 2be60d5 (flow ea0445d; stages to routing those of route-6)
     - ECO stage, round 2 of pass 1, stopped (DRT-1231)
     - +22.4 (extracted, before repair)
     - 0.0
     - +2.7 (extracted, FF, before repair)
     - 0
     - round 1: 0 router, 79 checker markers (62 corner spacing); round 2 stopped at 97
     - 65,711 + 231
     - not recorded
     - route-9.rst
   * - route-10
     - 2be60d5 (flow 2f8dfd5; stages to routing those of route-6)
     - GDS, whole sign-off run, recorded
     - +22.1 (sign-off)
     - 0.0
     - +6.4 (sign-off, FF); +6.4 in shift mode
     - 0
     - 0 router; checker: 0 corner spacing after the last round; 0 deck
     - 65,957
     - 9,293
     - route-10.rst
   * - route-11
     - 2be60d5 (flow 2f8dfd5, from an empty build folder)
     - GDS, whole sign-off run with the record check; route-10's database again
     - +22.1 (sign-off)
     - 0.0
     - +6.4 (sign-off, FF); +6.4 in shift mode
     - 0
     - 0 router; checker: 0 corner spacing after the last round; 0 deck
     - 65,957
     - 9,293
     - route-11.rst
   * - route-12, two ECO passes
     - 79cbbd9 (from an empty build folder)
     - GDS, whole sign-off run: fails on clock slew and two corner spacings
     - +26.1 (sign-off)
     - 0.0
     - +2.6 (sign-off, FF, both modes)
     - 0
     - 0 router; 2 corner spacings in the checker; 1 deck
     - 66,438
     - 9,337
     - route-12.rst
   * - route-12, first closing pass
     - 3dadd8a (stages to the ECO's second pass of the row above)
     - GDS, whole sign-off run: fails on three corner spacings
     - +26.1 (sign-off)
     - 0.0
     - +12.6 (sign-off, FF, both modes)
     - 0
     - 0 router; 3 corner spacings in the checker; 1 deck
     - 66,473
     - 9,340
     - route-12.rst
   * - route-12, second closing pass
     - d416a85 (stages to the first closing pass of the row above)
     - GDS, whole sign-off run, recorded: SIGNOFF PASS
     - +26.1 (sign-off)
     - 0.0
     - +14.9 (sign-off, FF, both modes)
     - 0
     - 0 router; 0 routing check; 0 deck
     - 66,484
     - 9,340
     - route-12.rst
   * - route-13
     - cc3d59a (one make signoff from a clean checkout and an empty build folder)
     - GDS, own checks, whole sign-off run, recorded: SIGNOFF PASS; route-12's final database again; views and read-back
     - +26.1 (sign-off)
     - 0.0
     - +14.9 (sign-off, FF, both modes)
     - 0
     - 0 router; 0 routing check; 0 deck
     - 66,484
     - 9,340
     - route-13.rst
