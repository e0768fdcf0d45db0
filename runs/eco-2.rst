eco-2: the ECO stage on route-6's routed database
==================================================

The ECO stage ran inside ``make final FLOW_THREADS=12`` of run route-6, on
the router's result (``5_2_route_pre_eco.odb``, 0 router violations), alone
on the machine. This was the first time the stage ran as part of the flow.
It ran three times; the figures of the first try were read from its log
before the later tries wrote over it.

First try: the stage of commit a9a5e55
--------------------------------------

Extracted, the database met every bar, with little hold at FF:

.. code-block:: text

   eco before: flow slow setup 22.4 ps hold 16.6 ps
   eco before: flow fast setup 198.4 ps hold 2.7 ps
   eco before: shift slow hold 16.6 ps
   eco before: shift fast hold 5.3 ps

The slew and capacitance repair changed nothing. The hold repair to the
10 ps margin found 40 endpoints under it (the worst at
``u_buf_l1_s1_odd.u_macro/wd_in[11]``) and inserted 6 hold buffers in
the flow mode; the stage added 33 cells in all and listed 73 nets to route
again. Legalization moved no existing cell. The router then read 951
guides, assigned tracks to 338 wires, and started its first pass:

.. code-block:: text

   Completing 20% with 0 violations.      elapsed 00:02:24, 30,815 MB
   Completing 30% with 677929 violations.
   Completing 50% with 1086734 violations.
   Completing 80% with 1508257 violations.
   Completing 100% with 1761503 violations. elapsed 00:12:05, 33,938 MB
   Error2: bp.y() >= ep.y()( 174933 169065 ) ( 174933 169065 )
   Error: checkConnectivity break, net _000003_
   ...
   Segmentation fault

The log held 1,378 ``checkConnectivity break`` lines, on nets that the stage
had not listed (``_000003_``, ``est_data[53]`` and others), before
OpenROAD crashed with a segmentation fault. ``make`` stopped with the
stage.

What this shows
---------------

Eco-1 traced route-2's 650,160 violations to the track assignment of every
net that keeps its guides, and the stage has since cleared those guides.
Here the track assignment handled only the 338 wires of the listed nets,
and the violations still jumped at 30% of the first pass, as they did on
route-2. The guides were therefore not the whole cause. The breaks on nets
the stage had not touched show that the router, started in a new session
on a routed database, does not keep the existing wiring of other nets
intact. The cause inside the router has not been found. The flow's own
routing stage never meets this, because it routes from guides alone.

The route-6 run could not wait for a fix, so the stage was changed to
repair only when the extracted database misses a bar: hold or setup below
0 in either mode and corner, or a slew or capacitance violation, with
``test_mode``'s case lifted for the slew count as for its repair. Once a
miss starts a repair, the 10 ps margin applies as before.

Second and third tries
----------------------

The second try (commit 20cfc62) counted 0 misses and wrote the database
from its session unchanged. The wiring check then failed:

.. code-block:: text

   eco_wire_check: _000033_: wiring changed (23 shapes before, 24 after)
   eco_wire_check: FAIL, 13531 untouched nets differ

Nothing had been repaired, and the extraction is the only step before that
point which walks the wiring, so reading a database, extracting it and
writing it back changes the shape lists of about a fifth of the nets,
presumably without changing their geometry (not checked). The third try
(commit 1b769c0) passes the router's file itself on when nothing misses:

.. code-block:: text

   eco: 0 misses of a bar on the router's database
   eco: nothing to repair, the router's database goes on unchanged
   eco_wire_check: 65475 nets before, 65475 after, 0 listed as rerouted
   eco_wire_check: 65475 untouched nets with unchanged wiring
   eco_wire_check: PASS

Fill and the final stage followed, and sign-off passed on the result (run
route-6).

Open
----

- The stage's repair path cannot yet route: a routed database that misses
  a bar would stop the flow at this stage.
- The wiring check compares shape lists exactly. After a repair it would
  count the re-encoded wiring of untouched nets as changed, so it needs a
  comparison of geometry before a repair can pass it.
- The next try, to repair in the routing stage's own session after its
  detailed route and call the router a second time there, as the flow's
  antenna repair does, is run eco-3.
