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

SIGNOFF_RESULT

What it shows, and what is next
-------------------------------

- The frozen placement and setup misses of change-3 are closed; the
  corner-spacing marker between ``_001635_`` and ``_045326_`` is gone.
- Slew at SS is still over the limit on four pins. The stage's own view
  after the third pass names one of them, ``eco__085193_/A1`` on net
  ``_039093_``, which the first pass routed and the third did not route
  again; its view before that pass named neither this pin nor the other
  three. Why the third pass's repair, at 288 ps, left that net is not
  found. The commit after this run adds a fourth, closing pass that repairs
  on the third pass's wiring; it has not run.
- Not done in this run: the release run of the ECO, ``make eco-views``, and
  a run of ``make eco-signoff`` from an empty build folder.
