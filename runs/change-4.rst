change-4: a third, closing pass of the functional ECO on change-3's second pass
===============================================================================

Run change-4 took change-3's build folder (release 1.1 and the ECO's first
two passes, copied to a second build folder) and ran the rest of ``make
eco-layout`` at commit a634593: the third pass, the wiring check, fill,
final and GDS; then ``make eco-except`` and, at commit 5f26408 (which adds
only the exceptions file that it wrote), ``make eco-signoff FLOW_THREADS=14
THREADS=9 SIGNOFF_ARGS=--record``. At a634593 the first two passes run
exactly as change-3 ran them (the margins and the marker clean-up apply to
a closing pass only), so this database is the one that ``make eco-signoff``
at a634593 would build from an empty folder; that run from empty was not
made. The layout picture is ``change-4-small.png``.

The third pass
--------------

The first try of the pass ran the router's checker inside the stage's own
session before the repair and stopped in routing round 1 with DRT-1231
(no access point on ``u_solver.entry[5][8]$_DFFE_PP_/SI``); the checker now
runs in a session of its own (``change_markers.tcl``).

- Checker on the second pass's database: 518 markers, 52 of them beside a
  net of the earlier passes, naming 22 nets (among them ``_001635_`` and
  ``_045326_`` of change-3's corner-spacing miss).
- Before: setup -4.5 ps at SS, hold +36.1 ps at SS and +14.9 ps at FF in the
  flow view, +14.9 ps at FF in the shift view; slew over 320 ps on
  ``eco__085209_/A1`` (330.4 ps) and ``eco__085058_/B1`` (320.7 ps).
- Repair with the closing pass's margins: 19 nets over 288 ps of slew, 32
  buffers in 18 nets and 2 resized; 2 hold buffers; setup repaired to
  10 ps by one threshold-voltage swap. 34 cells added, 3 resized.
- Routing: 148 nets (20 of them the checker's), markers beside routed nets
  by round 92, 33, 23, 21; 220 nets routed again, 72 freed from held wiring.
  The corner-spacing marker at (115.335, 15.720) is gone after the first
  round.
- After: setup +20.9 ps at SS, hold +36.1 ps at SS and +15.0 ps at FF, shift
  +15.0 ps at FF; one pin over the slew limit in the stage's view,
  ``eco__085193_/A1`` at 331.1 ps, on net ``_039093_``.

.. code-block:: text

   eco_wire_check: 65721 nets before, 66237 after, 2903 listed as rerouted
   eco_wire_check: 63676 untouched nets with unchanged wiring
   eco_wire_check: PASS

151,918 fill cells went back in place, 977 under new cells.

Checks
------

Own checks: the frozen exceptions regenerated from the run equal the
committed file (374 removed cells and the start cells ``_085753_``,
``_085790_``, ``_086111_`` and ``_086186_``, which the second pass upsized
for slew and its legalizer moved by one site), ``XPROP PASS``, ``SCAN
PASS``, ``check_floorplan: PASS``, ``TARGETS PASS``.

Sign-off (``signoff run signoff/kromeriz_pnc_eco.toml``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst eco__085193_/A1 0.3311 ns (at most 0.32), _089910_/A1 0.3276 ns (at most 0.32)
         fail slew/shift/SS: 4 pins over; worst eco__085193_/A1 0.3311 ns (at most 0.32), _089910_/A1 0.3276 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1: net7397 and net9961 at 233.343 21.966 um
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL kromeriz_pnc-eco (not signed off): 27 passed; failed: routing, electrical

Sign-off's figures: setup +20.8 ps at SS and hold +15.0 ps at FF in both
modes (review finding R2's 10 ps aim is met on sign-off's extraction),
shift setup +609.0 ps; 890 cells added (at most 1,500), 374 removed, 25
resized, 4 moved, 2,880 nets routed again (at most 3,000); 66,473 placed
cells, cell area 9,348.4 um2, wire length 454,449 um, power 85.0 mW, IR drop
1.15%. The deck's sample of windows was clean. The corner-spacing marker
is the one the third pass's checker named after its last round, between a
net it routed and one it freed in round 3. The figures that ``--record``
wrote into the clone's ``runs/signoff.csv`` are not committed, since the run
failed. After sign-off, ``READY PATH PASS: 197 endpoints, worst setup
+137.6 ps, worst hold +42.3 ps``.

What it shows, and what is next
-------------------------------

- The frozen placement and setup misses of change-3 are closed; the
  corner-spacing marker between ``_001635_`` and ``_045326_`` is gone, but
  the pass's own last round left another. Each pass's last round can leave
  such a marker; the fourth pass routes the third's again, and its own
  last round is not covered. A fourth pass also adds to the 2,880 nets
  routed again, against the goal of at most 3,000.
- Slew at SS is still over the limit on four pins, all on one net:
  ``_039093_``, driven by the start cell ``_085834_`` (``INVx1``) and
  loaded by ``eco__085193_``, ``_089910_`` and ``_087534_`` (0.3276 to
  0.3311 ns). The first pass routed it and the third did not route it
  again; the stage's view before the third pass did not name it over
  320 ps, and its view after the pass did. Why its slew rose in a pass that
  left its own wiring alone (neighbours' new wiring, or its input's
  transition) is not found. The commit after this run adds a fourth,
  closing pass that repairs on the third pass's wiring; it has not run.
- Not done in this run: the release run of the ECO, ``make eco-views``, and
  a run of ``make eco-signoff`` from an empty build folder.
