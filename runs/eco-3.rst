eco-3: the ECO in the routing stage's own session (trial)
=========================================================

Eco-2 showed that the router, started in a new session on a routed
database, breaks nets it was not given. The flow's antenna repair avoids
this by calling the router again in the session that routed the design.
This trial does the same for the ECO: ``flow/trials/route_eco.tcl``, sourced
as the routing stage's ``POST_DETAIL_ROUTE_TCL``, writes the router's
result, extracts it, repairs hold to the 10 ps margin in the flow mode and
the shift view, legalizes the new cells with every other cell locked,
updates the global route incrementally and calls ``detailed_route`` a
second time. It always repairs, so that the router's second call is
exercised.

The hook and the geometry comparison below were removed from the
repository at commit 16ed3ad, when the ECO stage took another way (run
eco-4); commit 6d940a3 holds them.

It ran on a clean clone of commit 9f63175 (whose flow equals route-6's), on
a copy of route-6's ``5_1_grt.odb``, as ORFS's ``do-5_2_route`` at 12
threads. It had the machine to itself until a rehearsal of the CI run
started during its second router call. The trial is not part of the
flow.

Results
-------

The first call of the router repeated route-6 exactly (13,701, 1,220, 429,
2, 0 violations). Then:

.. code-block:: text

   eco before: flow slow setup 24.1 ps hold 8.3 ps
   eco before: flow fast setup 204.4 ps hold 0.4 ps
   eco: 33 cells added
   (router, second call: track assignment of 265,950 and 188,464 wires,
    pass 0 ended with 114 violations, pass 1 with 0)
   eco: router violations 0
   eco after: flow slow setup 23.4 ps hold 26.1 ps
   eco after: flow fast setup 204.5 ps hold 6.2 ps
   eco after: shift slow hold 35.7 ps
   eco after: shift fast hold 8.7 ps

The shift view keeps the core period, so its setup figures (about
-1.5 ns) are not judged, as in the ECO stage. The second router call took
21 min 37 s and the whole hook 26 min 41 s; the routing stage with the hook
took 1 h 01 min and 34 GB at its peak. No connectivity error and no crash
occurred.

Untouched wiring
----------------

The wires of the router's result and of the stage's output were listed
with ``flow/scripts/eco_wires.tcl`` and compared by geometry with
``flow/trials/wires_geometry.py`` (each net's vias as a set, and its wire
shapes merged per layer):

.. code-block:: text

   nets before 65475, after 65508, new after 33
   same geometry 65411 (of them 13565 with other shape lists), differ 64

The ECO added 33 cells and reconnected 34 existing ones. Of the 64 nets
whose geometry changed, 31 touch no added or reconnected cell. Among them
are five clock nets of the macro banks' gated clocks (for example
``clknet_3_6_0_u_buf_l0_s1_even.gated_clk``), ``fft1_re[11]`` and
``u_buf_l1_s1_odd.request_wdata[11]``. The router moved them to clear the
114 violations of its pass 0. So the second call repairs and routes without
breaking anything, but it does not leave all other wiring untouched.

The 13,565 nets with other shape lists but the same geometry confirm eco-2's
reading: the wiring is re-encoded, not moved, between the router's result
and a database written after extraction.

What is open
------------

- Not judged by sign-off, and no fill or final stage was run on the trial's
  output.
- The repair reached 6.2 ps of hold at FF, not the 10 ps it aimed at: the
  new wires were estimated when it ran. The hold figure before the repair
  was 0.4 ps, against 2.7 ps that the ECO stage measured on the same
  router result in a new session; the worst end was the input path to
  ``u_ingress0.sample_valid``. The two sessions read the constraints
  differently (the routing stage loads ``5_1_grt.sdc``, the ECO stage the
  project SDC in its flow mode), and the difference has not been traced.
- To enter the flow, the trial needs the repair only on a miss (as the ECO
  stage does now), a wiring check by geometry that allows the nets the
  router moves or names them (it now counts 31 untouched nets as changed),
  and the mode procedure shared with ``flow/scripts/eco.tcl``, which it
  repeats.
