eco-4: the ECO stage routes its repair with all other wiring held
=================================================================

Eco-2 and eco-3 left the ECO stage unable to route a repair without
touching other nets. This run built and tried the stage's new router path
on route-6's routed database (``5_2_route_pre_eco.odb``, the flow of commit
1b769c0 on the RTL of 2be60d5), in a clone of commit 0b63f39 whose ECO
scripts were replaced by the working forms listed below, at 12 threads,
alone on the machine but for the short router tests. Commit 16ed3ad holds
the stage as it then ran inside ``make signoff`` in run route-7: the fifth
form, with the guides of held nets given back (sixth form) and two passes.

What changed in the stage
-------------------------

As the stage ran here and in route-7; commit 349b3f8 then set it back to
repairing only a miss of a bar (run route-7 says why).

- The router's database is extracted in a session of its own
  (``eco_extract.tcl``). Extraction re-encodes the wires of about 13,500
  nets without moving them (runs eco-2 and eco-3), so the session that
  writes the repaired database must not extract before it writes.
- The stage keeps 10 ps of hold in both modes at SS and FF, not only 0 ps.
  On route-6 two checks were under the margin (flow mode FF +2.7 ps, shift
  mode FF +5.3 ps), so the stage repaired. The repair aims at 15 ps, 5 ps
  above the margin, for the wires that are estimated until routed (run
  eco-3 came out 3.8 ps short of its aim).
- Every net that keeps its wiring is held while the router runs: its
  shapes are copied into special wires, which the router reads as fixed
  shapes of that net and never rewrites, and its own wire and guides are
  set aside. After the router, each held net gets its own wire and guides
  back unchanged and loses the copies.
- The router's former access points are cleared before each call.
- Nets with wiring on M1 or M2 over a new, resized or moved cell are
  routed again as well.
- The router runs in up to three rounds (10, 10 and 64 passes; its other
  arguments are those of the flow's routing stage). After a round with
  violations, every held net named in them or with a shape on M1 to M3
  within 1 um of one loses its wiring and is routed in the next round.
- The stage runs two passes, each with its own extraction session; a pass
  with nothing under the margin passes its input on. The wiring check
  compares the router's database with the second pass's output, less the
  nets that either pass listed.

How it got there
----------------

Each form ran on the same database and made the same repair: 225
endpoints under 15 ps, 231 hold buffers, no cell resized or moved, 452
nets with changed pins.

1. Held nets only. The router held 65,118 nets (1,084,486 shapes) as
   special wiring and routed the 452 nets: 83 violations after pass 0, 18
   after pass 1, and 12 to 21 from then on; stopped by hand at pass 27 with
   18 on M2 (10 shorts, 6 end-of-line keep-outs, 2 spacing). Each short
   in the report paired a net of the repair with a held net.
2. Rounds, freeing the held nets that the violations named. The first
   round (10 passes) ended with 12 violations, and the router then crashed
   while writing its access points into the database:

   .. code-block:: text

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   ``flow/trials/eco_access_points.tcl`` cut this down to 30 two-pin nets
   of the same database without any repair and one pass. It crashed in the
   same place with the former access points left in the database, and
   ended with 0 violations and a routed design once they were cleared
   first. ``-no_pin_access`` also ended there; it reuses the former
   call's points, which cells added by a repair lack, so it was not used.
3. Former access points cleared. Round 1 ended with 12 violations and named
   12 held nets, three of them clock nets. With those freed, round 2 ended
   with 12 violations at the same places, now between the freed nets and
   the new ones, and round 3 started with 12 (stopped by hand).
4. Freeing every held net with a shape on M1 to M3 within 1 um of a
   violation as well: 391 nets after round 1, and round 2 began with 12
   violations (stopped by hand after its first pass). The database after
   round 1 (written on purpose for this) showed the cause at one of them:
   the M2 wire of ``net5050`` runs at y = 61.875 um from x = 47.592 to
   50.310 um, straight over the output pin of the new buffer ``hold9633``
   (x 47.989 to 48.096 um), and the router put the pin's access via on
   that track. The short at that pin stayed through every pass of every
   round, so the router did not move the access via off the track, and
   freeing the wire afterwards did not clear it either.
5. Nets with M1 or M2 wiring over a changed cell routed again from the
   start. This form routed the repair clean; its figures follow.
6. A second pass on the fifth form's result. It repaired 21 ends with 13
   hold buffers and routed 59 nets to 0 violations, but 24 nets that it had
   given back to the router stayed unrouted (``ODB-0232``, for example
   ``clknet_leaf_518_clk_regs``), and the stage stopped. The first pass had
   cleared the guides of every held net, and the incremental global route
   of the second pass starts from the guides. Held nets now get their
   guides back with their wires. The stage with this change ran as part of
   run route-7; it was not tried again here.

Results
-------

The fifth form, on route-6's routed database:

.. code-block:: text

   eco before: flow slow setup 22.4 ps hold 16.6 ps
   eco before: flow fast setup 198.4 ps hold 2.7 ps
   eco before: shift slow hold 16.6 ps
   eco before: shift fast hold 5.3 ps
   eco: 0 misses of a bar, 2 hold checks under the 10 ps margin on the router's database
   eco: 231 cells added, 0 resized, 0 moved
   eco: 272 nets with wiring on M1 or M2 over a changed cell
   eco: 724 nets to route again, 0 removed
   eco: 64846 nets held with 1066234 shapes
   (router: 795, 47, 26, 2, 2 and 0 violations after passes 0 to 5)
   eco: round 1, 10 passes, router violations 0
   eco after: flow slow setup 22.4 ps hold 17.5 ps
   eco after: flow fast setup 198.5 ps hold 6.4 ps
   eco after: shift slow hold 17.5 ps
   eco after: shift fast hold 6.4 ps

The router call took 8 min 41 s with a peak of 26.6 GB, and the ECO
session 14.6 min. Antenna check: 0 net and 0 pin violations. Setup is
unchanged (+22.4 ps at SS).

Hold at FF rose from 2.7 to 6.4 ps, short of the 10 ps margin. The two
worst ends were ``u_ingress0.sample_valid`` (from the input ``fft0_valid``,
6.57 ps) and ``u_buf_l0_s0_odd.u_macro/wd_in[3]`` (6.38 ps). Neither path
got a hold buffer, though the repair counted every end at 15 ps or more
when it ended; both have over 300 ps of setup slack at SS, so setup did not
hold the repair back. The repair times the nets it changes on estimated
wires while the others keep their extracted parasitics; run route-7
traces how the two parted for these ends. The second pass (form 6),
on extracted parasitics of the first pass's routing, started its repair at
these ends (6.38 ps) and counted all 21 ends at 15 ps or more when it
ended, so the stage runs two passes; in route-7 the two ends stayed where
they were.

Untouched wiring
----------------

.. code-block:: text

   eco_wires: 65475 nets, 1236686 shapes written to eco_before.wires
   eco_wires: 65706 nets, 1240244 shapes written to eco_after.wires
   eco_wire_check: 65475 nets before, 65706 after, 724 listed as rerouted
   eco_wire_check: 64982 untouched nets with unchanged wiring
   eco_wire_check: PASS

Every net that the stage did not list has exactly the shape list that the
router left, so the exact comparison needs no geometry step: the session
that writes the database no longer extracts before it writes. The 724
listed nets are the 452 with changed pins and the 272 that ran over a
changed cell on M1 or M2.

What is open
------------

- Run route-7 took the stage, with both passes, through sign-off. The
  second pass left the same two ends at 6.4 and 6.6 ps, and sign-off found
  69 corner-to-corner spacing violations, each between a routed net and a
  held one, which the router had not reported. The stage therefore repairs
  only a miss again (commit 349b3f8).
- The repair counts these two ends as repaired without buffering them
  because every net it touches is re-estimated from wire-load models,
  which here made a shared net slower than its routed wire (traced in run
  route-7); the stage sets no better source for those estimates yet.
- The nets over a changed cell are routed again whatever the router would
  have done with them; 272 of them here, against 452 that the repair
  itself changed.
