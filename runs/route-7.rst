route-7: the ECO stage's repair routed with all other wiring held, not signed off
================================================================================

Route-7 is ``make signoff FLOW_THREADS=12 THREADS=14 SIGNOFF_ARGS=--record``
on commit 16ed3ad, in the clone that ran route-6, alone on the machine but
for the short router test of run eco-4. The stamps found synthesis to
routing up to date (their inputs are those of route-6, whose stages up to
routing ran from an empty build folder at commit a9a5e55), so the ECO stage
ran on route-6's routed database, followed by fill, the final stage, the
project's own checks and the whole sign-off run. It is the first run whose
ECO stage repaired and routed: the stage then repaired hold checks under
its 10 ps margin, not only misses.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - pass 1
     - pass 2
   * - before: setup SS / hold FF, flow mode
     - +22.4 / +2.7 ps
     - +22.3 / +6.4 ps
   * - before: hold FF, shift view
     - +5.3 ps
     - +6.6 ps
   * - ends under 15 ps (the repair's count)
     - 225
     - 21
   * - cells added (none resized or moved)
     - 231
     - 14
   * - nets with M1 or M2 wiring over a changed cell
     - 272
     - 26
   * - nets routed again
     - 724
     - 59
   * - router violations after each pass (10 passes at most)
     - 795, 47, 26, 2, 2, 0
     - 90, 19, 12, 0
   * - router time, peak memory
     - 9 min 55 s, 27.5 GB
     - 2 min 47 s, 14.4 GB
   * - after: setup SS / hold SS / hold FF, flow mode
     - +22.4 / +17.5 / +6.4 ps
     - +22.3 / +17.5 / +6.4 ps
   * - after: hold FF, shift view
     - +6.4 ps
     - +6.6 ps

No held net was freed in either pass: each pass's first router round ended
with 0 violations. The antenna check found no violation. The whole ECO
stage, with its two extraction sessions, took 27 min. The wiring check
then passed:

.. code-block:: text

   eco_wire_check: 65475 nets before, 65720 after, 769 listed as rerouted
   eco_wire_check: 64951 untouched nets with unchanged wiring
   eco_wire_check: PASS

The two passes left the same two ends at FF short of the margin:
``u_buf_l0_s0_odd.u_macro/wd_in[3]`` (+6.38 ps) and
``u_ingress0.sample_valid`` (+6.56 ps). Neither net got a hold buffer in
either pass (read from the final database), though each pass's repair ended
with every end at 15 ps or more by its own count; neither net nor its cells
carry a do-not-touch mark, and both paths have over 300 ps of setup slack
at SS.

A session on route-7's ECO output traced it (its own extraction, the
stage's constraints and mode, then the stage's ``repair_timing -hold
-hold_margin 15``; ``flow/trials/eco_repair_estimate.tcl``). Before the
repair, ``wd_in[3]`` had +6.38 ps, with the
launch register's ``QN`` net at 9.75 fF. The repair inserted one hold
buffer and then timed ``wd_in[3]`` at +29.08 ps and
``u_ingress0.sample_valid`` (+6.63 ps before, in this session) at
+29.15 ps: the same ``QN`` net now had
16.58 fF and its pin 65.65 ps of delay instead of 51.44 ps. The stage
sets no source for estimated parasitics, so the nets the repair touches
are re-estimated from wire-load models (``EST-0027 no estimated
parasitics. Using wire load models`` in the stage's log), and here the
estimate made a shared net slower than its routed wire. Hold
ends downstream of such nets look repaired and are not. A source of
estimates close to routed wires for the changed nets (the global route),
with the extracted parasitics kept for the rest, would be the fix; it has
not been tried.

Sign-off
--------

Every step of ``make signoff`` other than sign-off itself passed:
``XPROP PASS``, ``SCAN PASS``, ``check_floorplan: PASS``, ``TARGETS
PASS`` and ``READY PATH PASS: 171 endpoints, worst setup +141.5 ps, worst
hold +43.2 ps``. Sign-off did not:

.. code-block:: text

   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 24 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  routing      5 of 8 items passed
           fail rules/Corner_Spacing/M2: 19
           fail rules/Corner_Spacing/M3: 48
           fail rules/Corner_Spacing/M4: 2
   SIGNOFF FAIL kromeriz_pnc (not signed off): 26 passed; failed: routing, drc

Of the 69 corner-spacing violations of the routing check, every one pairs a
net that the ECO stage routed again with a net whose wiring it held (read
against the stage's list of 769 nets; none pairs two held nets, none two
routed nets), for example ``_000929_`` with ``net6459`` on M2 at (276.870,
10.899) um. Route-6, the same database without the ECO's repair, had none.
The router reported 0 violations, so it does not judge corner spacing
between its own wires and the held shapes, which it reads as special
wiring. The DRC deck's 29 markers on its 149 windows are the same kind.

Everything else passed, with sign-off's figures:

.. code-block:: text

   setup_slack_ns=0.022172 hold_slack_ns=0.006378 cell_area_um2=9292.5
   wire_length_um=4.2708e+05 power_mw=84.923 sweep_rate_gap_pct=0 die_area_um2=70764

Against route-6, hold at FF rose from +2.7 to +6.4 ps, setup at SS went
from +22.6 to +22.2 ps, and the standard-cell area grew by 17.9 um2.

What follows
------------

The stage went back to repairing only a miss (commit 349b3f8), which on
route-6's database repairs nothing, and ran again as run route-8. The
router path stays in the stage for a database that misses a bar, and its
corner-spacing fault is open: either the router has to see corner spacing
against held wiring, or the stage needs a check of its own on the routed
nets after each round, with the nets it names freed for the next.

The router's own checker can serve as that check once the wiring is given
back. ``drt::check_drc`` over the whole die (262 s and 316 s at 6 threads)
found 30 corner-spacing violations on route-6's routed database and 99 on
route-7's ECO output. The 69 more are exactly the 69 of sign-off's routing
check, and each of them names a routed net; none of the 30 does, and
sign-off does not judge those 30 (route-6 passed). The checker's other
kinds, none of which sign-off failed, grew by 7 end-of-line keep-outs, 1
metal spacing and 1 minimum width (407, 100 and 15 on route-6). A loop of
check, free the held nets named beside a routed net, and route again was
not built or run: with the router's start-up of about 3 min a round and the
check, it would add tens of minutes to each pass. The
``runs/signoff.csv`` that this run wrote was not kept; the file stays
route-6's.
