eco-5: a check of the ECO stage's routing, and the repair's estimate traced again
===================================================================================

Run route-7 left two faults in the ECO stage's router path (its record,
section What follows): the router does not judge corner spacing between
the nets it routes and the wiring it holds, and the hold repair counts some
ends as repaired that stay short. This run holds the trials made on
route-7's ECO output (``5_2_route.odb`` of route-7, with its list of 769
routed nets) before the stage was changed at commit ea0445d, alone on the
machine. Run route-9 is the stage as committed inside ``make signoff``.

The router's checker on the given-back wiring
---------------------------------------------

``drt::check_drc`` reads the database in the router's own view and reports
markers with the nets they name. Three forms were run on route-7's ECO
output; each report was read by ``report_markers`` of
``flow/scripts/eco_util.tcl`` against route-7's list of routed nets.

.. list-table::
   :header-rows: 1

   * - Form
     - Markers
     - Naming a routed net
     - Time
     - Peak memory
   * - session of its own, whole die in one call, 6 threads
     - 657
     - 86
     - 3 min 13 s
     - 33.1 GB
   * - session of its own, die in eight horizontal strips, 6 threads
     - 570
     - 86
     - 3 min 52 s
     - 24.5 GB
   * - the stage's ``check_routing`` (former access points cleared,
       ``pin_access``, eight strips), 14 threads
     - 570
     - 86
     - 3 min 16 s
     - 24.8 GB

The 86 markers that name a routed net are the same in all three forms: 69
corner-spacing markers (19 on M2, 48 on M3, 2 on M4), which are exactly the
69 of sign-off's routing check in route-7, and 17 others (3 metal spacing,
13 end-of-line keep-out and 1 minimum width), which sign-off's routing check
did not fail in route-7: 15 on M2 at y = 3.96 to 3.98 um, along the south
edge of the first row, each naming one net, and two on M3 at (145.1,
95.8) um, where a corner-spacing marker names the same two nets. The strips find
fewer markers in all (570 against 657) but none fewer of those that name a
routed net. The whole die in one call would need 33 GB beside the ECO
session's own 27 GB, so the stage checks in strips inside its own
session. There ``pin_access`` first rebuilds the router's view of the
design from the database, in which the held nets are ordinary again;
without it the checker would reuse the view of the last router call. The
third form is the stage's procedure itself, called from a five-line session
that reads the database and the list of nets.

What the stage does with it (commit ea0445d): after each router round that
ends with 0 violations, the wiring is given back and checked; every held
net named in a marker beside a routed net loses its wiring and is routed in
the next round, with the round's routed nets. Up to four rounds run; a
marker that names only routed nets is left to the router, which found none.
Since commit 2f8dfd5 the view is rebuilt again after the nets of each later
round are held, before the router's call (run route-9 says why).

The repair's estimate
---------------------

Route-7's record traced two ends, ``u_buf_l0_s0_odd.u_macro/wd_in[3]`` and
``u_ingress0.sample_valid``, which the repair counted as repaired at 29 ps
and which stayed at 6.4 and 6.6 ps, and put it down to the stage's lack of
a source of estimated parasitics (``EST-0027`` in its log). The trace,
``flow/trials/eco_repair_estimate.tcl``, now takes ``PNC_ESTIMATE=global_routing``:
every net is first estimated from its global route (the routing stage's
guides, loaded by ``global_route -start_incremental``), and the extracted
parasitics then replace the estimates, so that the global route would be
the source for the nets that the repair changes. Both forms ran as
committed, at 4 threads each:

.. list-table::
   :header-rows: 1

   * - Figure
     - no source (as the stage)
     - global route as source
   * - ``wd_in[3]``, ``sample_valid`` before the repair
     - +6.38, +6.63 ps
     - +6.38, +6.63 ps
   * - ends under 15 ps; hold buffers inserted
     - 7; 1 (on the path to ``u_ahb_regs.reg_start1[183]/SI``)
     - 7; 1 (the same)
   * - ``wd_in[3]``, ``sample_valid`` after, as the repair times them
     - +29.08, +29.15 ps
     - +29.08, +29.15 ps
   * - launch register's ``QN`` net, ``_008728_``
     - 9.75 fF before, 16.58 fF after
     - 9.75 fF before, 16.58 fF after
   * - ``EST-0027`` / ``EST-0026`` warnings in the session
     - none / none
     - none / 1,001 (global routes that miss a pin)

The source makes no difference. The net whose load grew keeps the same
three pins after the repair (the inverter ``_084222_/A`` at x = 33.0 um, the
launch register's ``QN`` at 82.4 um and the scan input
``u_gram.g_part[0].u_tree.cut_q[0][29]/SI`` at 118.3 um): the repair did not
change it, yet it is timed afterwards with new parasitics, 6.8 fF heavier
than extracted. In the stage, ``EST-0027`` is printed by ``repair_design``,
not by the hold repair, so route-7's record named the wrong cause. Why an
unchanged net loses its extracted parasitics inside the repair was not
found; one reading, not checked, is that the repair tries a buffer on that
net, takes it back, and leaves the net with an estimate in place of the
extracted values. The stage's second pass works on a fresh extraction but
meets the same case again. This stays open.
