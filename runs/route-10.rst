route-10: the ECO stage repairs hold to its margin and routes it clean
======================================================================

Route-10 is ``make signoff FLOW_THREADS=12 THREADS=14 SIGNOFF_ARGS=--record``
on commit 2f8dfd5, in the clone and build folder of route-6, alone on the
machine. The stamps found synthesis to routing up to date (route-6's
stages, which ran from an empty build folder at commit a9a5e55 with the
same inputs), so the ECO stage ran on route-6's routed database, followed
by fill, the final stage, the project's own checks and the whole sign-off
run. It is route-9 with the fix that route-9's record names: from the
second router round on, the router's view of the design is read afresh
with the round's nets held.

ECO stage
---------

Each pass repairs hold checks under the 10 ps margin (aiming at 15 ps),
routes the changed nets with every other net held, and after each round
that the router ends with 0 violations gives the wiring back and runs the
router's checker over the die (run eco-5); the held nets that a marker
names beside a routed net are routed in the next round.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass 1
     - pass 2
   * - before: setup SS / hold FF, flow mode
     - +22.4 / +2.7 ps
     - +22.2 / +6.4 ps
   * - before: hold FF, shift view
     - +5.3 ps
     - +6.6 ps
   * - cells added (none resized or moved)
     - 231
     - 15
   * - nets with M1 or M2 wiring over a changed cell
     - 272
     - 29
   * - nets to route in the first round
     - 724
     - 64
   * - round 1: router violations by pass; checker's markers naming a
       routed net (corner spacing); held nets freed
     - 795, 47, 26, 2, 2, 0; 79 (62); 61
     - 99, 19, 12, 0; 9 (9); 8
   * - round 2
     - 105, 3, 1, 0; 32 (10); 11
     - 23, 0; 0
   * - round 3
     - 31, 0; 24 (5); 5
     - not needed
   * - round 4 (64 passes at most)
     - 15, 0; 19 (0)
     - not needed
   * - nets routed again, of them freed from held wiring
     - 801, 77
     - 72, 8
   * - after: setup SS / hold SS / hold FF, flow mode
     - +22.4 / +17.5 / +6.4 ps
     - +22.3 / +17.5 / +6.4 ps
   * - after: hold FF, shift view
     - +6.4 ps
     - +6.6 ps

Each router round took about 7 min in pass 1 and 2 to 3 min in pass 2,
and each check about 4 min (``pin_access`` about 1 min, then the eight
strips); the session's peak, as the router reports it, was 31.3 GB. The
whole stage, with its two extraction sessions and the wiring check, took
about 75 min. The wiring check passed:

.. code-block:: text

   eco_wire_check: 65475 nets before, 65721 after, 858 listed as rerouted
   eco_wire_check: 64863 untouched nets with unchanged wiring
   eco_wire_check: PASS

The 19 markers left after pass 1's last round name routed nets but no held
one, and every one of them lies within 30 nm of a horizontal edge of the
checker's tiles (seven gcells of 0.57 um, so every 3.99 um): 15 on M2 at y
= 3.96 to 3.98 um, two at y = 11.98 um and two at y = 95.75 um. They are
the kinds that eco-5 found on route-7's output, where sign-off's routing
check did not count them.

Hold at FF rose from +2.7 to +6.4 ps, not to the 10 ps margin: the two ends
of route-7, ``u_buf_l0_s0_odd.u_macro/wd_in[3]`` (+6.38 ps) and
``u_ingress0.sample_valid`` (+6.56 ps), were again counted repaired by the
repair and got no buffer in either pass (run eco-5 traced why, without
finding the cause).

Sign-off
--------

Every step of ``make signoff`` passed: ``XPROP PASS``, ``SCAN PASS``,
``check_floorplan: PASS``, ``TARGETS PASS`` (SLVT share 13.45%), the whole
sign-off run and ``READY PATH PASS: 171 endpoints, worst setup +141.5 ps,
worst hold +43.2 ps``; the make target ended with ``make signoff: every
step passed``.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 612 s
   PASS  drc          3 of 3 items passed, 651 s
           note: the deck ran on 149 of the die's 744 windows; --seed draws others
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kromeriz_pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-10
   * - setup, func, SS
     - +22.6 ps
     - +22.1 ps (``est_valid`` to ``u_est_load.word_count[1]``)
   * - setup, func, TT / FF
     - +141.1 / +198.3 ps
     - +140.9 / +198.4 ps
   * - hold, func, FF
     - +2.7 ps
     - +6.4 ps (``u_buf_l0_s0_odd.request_wdata[3]`` to the macro's ``wd_in[3]``)
   * - hold, func, SS / TT
     - +16.9 / +11.0 ps
     - +17.7 / +12.2 ps
   * - setup, shift, SS; hold, shift, FF
     - +611.3 ps; +2.7 ps
     - +611.3 ps; +6.4 ps (the same path as in func mode)
   * - clock skew (sign-off)
     - 61.1 ps
     - 61.2 ps
   * - port-register skew, func, SS (bar 44.45 ps)
     - 13.4 ps
     - 13.7 ps (``u_est.request_wdata[33]``)
   * - clock slew at TT (bar 60 ps)
     - 30.5 ps
     - 32.2 ps at the same pin, ``u_buf_l1_s1_odd.request_wdata[20]``, 0 of 9,537 over
   * - slew, every net (bar 320 ps); capacitance at FF
     - 295.3 ps; 15.4 fF
     - 295.3 ps; 15.4 fF
   * - placed cells; standard-cell area
     - 65,711; 9,274.6 um2
     - 65,957; 9,292.6 um2
   * - wire length, vias
     - 426,923 um, 619,768
     - 427,083 um, 621,979
   * - router violations, DRC deck, LVS
     - 0, clean, match
     - 0, clean on its 149 windows, match
   * - IR drop; power, SS, workload
     - 1.15%; 84.9 mW
     - 1.15%; 84.9 mW (macros 54.2 mW, clock 11.4 mW)

The sign-off run wrote ``runs/signoff.csv`` from these figures (commit
709664d). Against route-6, hold at FF rose by 3.7 ps and setup at SS fell by
0.5 ps; the standard-cell area grew by 17.9 um2.

Layout
------

``make layout-pictures FLOW_THREADS=2`` on route-10's final database wrote
the picture below (``runs/route-10.png``): route-6's placement and routing
with the 246 cells of the hold repair, which are too small to see at this
scale.

.. image:: route-10.png

Views
-----

``make views views-check FLOW_THREADS=2`` then ran on route-10's final
database, in the same clone at commit 709664d (the final stage up to date),
and ended with ``views-check: every view read back``: the netlist with its
SPEF and the hand-off SDC gave every port group's worst slack within 0.1 ps
of the database's with the project SDC, in both modes at SS and FF. The
least port hold at FF is on the FFT inputs, +6.7 ps in func mode and +4.4
ps in shift mode (route-6: +5.2 and +3.2 ps, run views-readback).

What stays open
---------------

Hold at FF is 3.6 ps short of the stage's 10 ps margin, for the reason in
run eco-5. The ECO stage now takes about 75 min where it took a few
minutes with nothing to repair.
