change-1 and change-2: the functional ECO of release 1.2, not completed
=======================================================================

Neither run reached the ECO's final database, so no release 1.2 figure
exists yet and the ECO's sign-off configuration has not been run on a
layout. Both ran ``make eco-signoff SIGNOFF_ARGS=--record`` on commit
40fa5b2 at the Makefile's default thread counts (8).

change-1
--------

Started in a build folder holding a copy of route-11's flow results
(release 1.1). Its log, read while it ran and lost with the build machine,
showed in the first pass of the stage, before repair: slow-corner setup
+23.3 ps and hold -3.8 ps in the flow mode, fast-corner hold -8.4 ps, shift
mode fast-corner hold -0.4 ps (the new nets were not yet routed); 91 hold
buffers inserted; 1,868 nets routed; the router's checker then named 253
markers on routed nets in round 1 (207 held nets freed) and 72 in round 2.
The build machine was shut down during the run, so it ended there: no
second pass, wiring check, fill, GDS or sign-off.

change-2
--------

The replacement machine had an empty build folder, so this run started from
nothing: the target built release 1.1's database first (``make final``).
The router's database (``5_2_route_pre_eco.odb``, SHA-256 b792cb734812...)
is byte for byte the one of route-11, so the comment-only constraint commit
9195eb4 changed no result up to routing. At landing the release's own ECO
stage was in round 3 of its first pass (86 hold buffers, checker markers
naming routed nets 79 then 32), as in route-11; the functional ECO stage had
not started. The session's stop ends the run.

What stays open
---------------

- The ECO's layout, its own checks, its sign-off run, the release 1.2
  release run and its views: not run to the end on any database.
- Hold at FF of at least 10 ps on release 1.2 (review finding R2): shown
  only on estimates (run eco-6), not on an extracted ECO database.
- ``make signoff`` giving release 1.1 again from commit 40fa5b2: its
  router's database matches (change-2); the later stages were not reached.
