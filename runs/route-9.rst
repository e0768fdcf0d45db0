route-9: the ECO stage with its routing check, stopped in the second round
===========================================================================

Route-9 is ``make signoff FLOW_THREADS=12 THREADS=14 SIGNOFF_ARGS=--record``
on commit ea0445d, in the clone and build folder of route-6, alone on the
machine. The stamps found synthesis to routing up to date (route-6's
stages), so the ECO stage ran on route-6's routed database. It was the
first run of the stage with the router's checker after each clean round
(run eco-5) and with repair of hold checks under the 10 ps margin enabled
again. It stopped inside the ECO stage's first pass.

First pass
----------

Up to the first router round the pass did what route-7's first pass did:

.. code-block:: text

   eco before: flow fast setup 198.4 ps hold 2.7 ps
   eco before: shift fast hold 5.3 ps
   eco: 0 misses of a bar, 2 hold checks under the 10 ps margin on the router's database
   eco: 231 cells added, 0 resized, 0 moved
   eco: 272 nets with wiring on M1 or M2 over a changed cell
   eco: 724 nets to route again, 0 removed
   eco: 64846 nets held with 1066234 shapes

The router's first round (10 passes at most) went 795, 47, 26, 2, 2, 0
violations in 7 min 10 s, peak 27.5 GB. The check on the given-back wiring
(``pin_access`` in 1 min 24 s, then the eight strips) raised the session's
peak to 29.0 GB:

.. code-block:: text

   eco: round 1, the router's checker found 563 markers, 79 of them naming a net routed again
   eco: round 1, held nets to free: 61 (_008913_ net9118 _011834_ ...)

Of the 79, 62 were corner-spacing markers (18 on M2, 42 on M3, 2 on M4),
each between a routed net and a held one, and 17 were the other kinds that
eco-5 found on route-7's output (3 metal spacing and 13 end-of-line
keep-out, all but one naming a single net, and 1 minimum width). The 61
held nets named beside a routed net lost their wiring for the second round.

The second round did not behave like the first. Its first two passes took
6 min 46 s and 6 min 41 s (the first round's 3 min 21 s and 3 min 28 s) at
up to 35.7 GB, ended with 283 and 97 violations, and the third pass stopped
the session:

.. code-block:: text

   [ERROR DRT-1231] Pin u_solver.entry\[5\]\[8\]$_DFFE_PP_/SI does not have access point
   Error: eco.tcl, 303 DRT-1231

Diagnosis
---------

The check rebuilds the router's view of the design with ``pin_access``,
which reads the database afresh while every net is ordinary. The second
round then held its nets again in the database, but the router's next call
updates an existing view rather than reading it anew, so it routed on a
view that no longer matched the database: more work per pass and a pin
without an access point. In the first round there was no view yet, and in
the rounds of run eco-4 the view was the router's own from its previous
call.

Fix
---

Commit 2f8dfd5: from the second round on, the stage calls ``pin_access``
after holding the round's nets, so that the router's view is read afresh
with those nets held, and clears the access points it wrote before the
router's call, as before every call. Run route-10 is the same command on
that commit.
