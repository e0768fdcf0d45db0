eco-1: hold ECO on route-3's routed database
============================================

The eco stage of commit d2178d2 was run on a copy of route-3's
``5_route.odb`` at 4 threads, with the stage's own command
(``make run RUN_SCRIPT=flow/scripts/eco.tcl`` in ORFS, since ``flow.mk``
does not call the stage yet). The stage removes route-3's fill first, so
that its input equals the router's result. Extraction, repair, legalization
and the incremental global route finished. The detailed route was stopped
in its first pass, so the run has no routed output yet (see the last
section).

Why route-2's ECO saw 650,000 violations
----------------------------------------

The log of route-2's ECO shows the jump in the router's first pass,
together with markers on the rerouted nets:

.. code-block:: text

   [INFO DRT-0184] Done with 276621 vertical wires in 11 frboxes and 193892 horizontal wires in 9 frboxes.
       Completing 20% with 0 violations.
       elapsed time = 00:08:05, memory = 30110.68 (MB).
       Completing 30% with 650160 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net6570

Layer settings and router arguments were not the cause. Route-2's and
route-3's databases both carry M2 to M7 for signals and M4 to M7 for clocks,
with a global-route adjustment of 0.25 on M2 to M7, as the floorplan's
platform script set them. The platform sets no via-in-pin layers, and the
flow's own routing stage passes only ``-droute_end_iter 64`` and its report
options. A new session alone is not the cause either: the router, started
on route-3's database with nothing changed, counted 0 violations through
the first tenth of its first pass, and route-2's ECO also counted none
until its workers reached the changed nets.

The cause is the track assignment. Every net of a routed database still
holds its global-route guides, so the router assigned tracks to all of them
again (273,265 and 191,435 wires on route-3, as many as in the full route)
and added those segments to the nets. Nets with wiring are then left alone
in the first passes, and their new segments stay on top of the existing
wires of other nets. The checker counts the resulting shorts in every
region where it routes a changed net. The stage therefore clears the guides
of every net that keeps its wiring before it calls the router. On eco-1 the
track assignment then handled 874 wires for the 187 rerouted nets, and the
first pass counted 0 violations through its first tenth. Whether it ends at
0 has not been seen yet.

Repair
------

Extraction in the stage (OpenRCX, the platform's rules, the platform's via
resistances) gave the same 581,285 resistors and 692,034 coupling
capacitors as sign-off's extraction of route-3, and the same worst paths.
Shift mode is timed in the same session by setting scan_en and test_mode to
1, which gave sign-off's path from ``scan_in[2]``. Hold was repaired to a
margin of 10 ps, which covers the estimate of the rerouted wires and the
4 to 6 ps by which hold inside a block reads worse at the top.

.. code-block:: text

   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.        (the net of the two ICG SE pins)
   [INFO RSZ-0046] Found 66 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 89 hold buffers.            (flow mode)
   [INFO RSZ-0032] Inserted 6 hold buffers.             (shift mode)
   eco: 97 cells added, 0 resized, 0 moved
   eco: 187 nets to route again, 0 removed

Figures
-------

The ECO's own extraction of route-3 against sign-off's figures for
route-3, and the hold that the repair reached before routing, over both
corners and with the new nets still unrouted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, route-3
     - ECO, before repair
     - ECO, after repair
   * - hold, func (flow) mode, FF
     - -23.1 ps (``wd_in[19]``, 8 endpoints)
     - -23.1 ps (``wd_in[19]``, 8 endpoints)
     - +10.2 ps
   * - hold, func (flow) mode, SS
     - +5.9 ps
     - +5.9 ps
     - +10.2 ps or more
   * - setup, func (flow) mode, SS / FF
     - +23.0 / +218.9 ps
     - +23.5 / +218.9 ps
     - not measured
   * - hold, shift mode, FF / SS
     - -49.5 / -49.6 ps (``scan_in[2]``)
     - -49.5 / -49.1 ps (``scan_in[2]``)
     - +10.2 ps
   * - slew, ICG SE pins, SS
     - 337.7 ps (at most 320)
     - 337.7 ps
     - repaired, 2 buffers
   * - cells added
     -
     -
     - 97 (2 for slew, 95 for hold)
   * - nets to route again
     -
     -
     - 187

The ECO times the flow mode, which leaves scan_en free where sign-off's
func mode sets it to 0, and reads the SDC once, in that mode. The 0.5 ps by
which setup at SS and shift hold at SS differ from sign-off's lie within
that difference and were not traced further. The shift view keeps the core
period, so its setup is not judged.

Run time and memory
-------------------

Up to the router, the stage took about 7 minutes and 4 GB. The router's
pin access took 12 to 17 minutes at 4 threads on the shared machine, and
its track assignment 13 seconds. In its first pass the router grew to
11.3 GB after 3 minutes and 23.7 GB after 8, still growing, although it
routed only 187 nets. The stage therefore needs about the room of the
routing stage (28 to 31 GB) and cannot run beside another route.

Not done
--------

- The detailed route was stopped 8 minutes into its first pass, when a
  second route of the block started and the machine had 1 GB left. The
  router's final violation count, the wiring check on the ECO's output, the
  fill and the timing after routing are therefore not known. The run is to
  be repeated alone on the machine.
- The wiring check was seen to pass on route-3's database against itself
  (69,833 nets) and to fail on a copy made by
  ``tests/bad/eco_drop_wire.py`` with the wire of ``_036139_`` destroyed
  (``wiring changed (8 shapes before, 0 after)``). It has not run on an ECO
  output.
- The flow now runs the stage between routing and fill (``make eco``), but
  no run has passed through it yet.
- Sign-off has not judged an ECO database.

On route-5's routed database
----------------------------

The stage was run twice more on route-5's router output, with the repair of
the ``test_mode`` net added. Extracted, the database had 28.4 ps of setup at
SS and 0.2 ps of hold at FF in the flow mode, 4.1 ps in the shift view. The
repair added 50 cells (hold buffers to the 10 ps margin, and buffers on the
``test_mode`` net) and left 97 nets to route again.

- The first try ran beside a whole sign-off run, and the kernel stopped the
  stage's OpenROAD for want of memory as the router started.
- The second try ran beside sign-off and the run of the flow's own checks at
  4 threads. Its router counted 0 violations through the first fifth of its
  first pass, after about 30 minutes and at 23.5 GB, and was stopped there
  for lack of time. The first pass of this router visits every region of the
  die, however few nets are open, so at 4 threads it runs about as long as
  the full route's first pass at 10.

No ECO output has been routed to the end, checked for untouched wiring or
judged by sign-off. The stage needs the machine to itself, and about as long
as the routing stage.
