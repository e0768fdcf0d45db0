change-5: release 1.2 from an empty build folder, four passes, signed off
=========================================================================

Run change-5 ran ``make eco-signoff FLOW_THREADS=14 THREADS=14
SIGNOFF_ARGS=--record`` on a clean clone of commit 92dd5dd in an empty build
folder. Release 1.1 came out byte for byte again (router database SHA-256
b792cb734812, final database and netlist SHA-1 cb7f31adf3d0 and
f52fe31ec59a). The ECO then ran its four passes, the third and fourth of them
closing passes. Its sign-off failed on one item of the frozen check, because
the fourth pass resized and moved a start cell that the committed exceptions
did not list. ``make eco-except`` added it, and at commit b0113c2 (which adds
only that line) ``make eco-signoff`` ran again on the same database and gave
``SIGNOFF PASS``. The layout picture is ``change-5-small.png``. The ECO's final
database and netlist have SHA-1 c8083bfbc01d and f58ed7ce526f.

The passes
----------

.. list-table::
   :header-rows: 1

   * - Pass
     - Repair
     - Setup at SS (ps)
     - Hold at FF, flow and shift (ps)
   * - 1
     - 91 cells added (hold and slew)
     - +4.1
     - +14.1, +14.4
   * - 2
     - 106 added, 22 resized (59 slew misses found)
     - -4.5
     - +14.9, +14.9
   * - 3, closing
     - 34 added, 3 resized (19 slew misses at a 10% margin); 22 nets of checker markers freed
     - +20.9
     - +15.0, +15.0
   * - 4, closing
     - 5 buffers in 3 nets, 1 resized (3 slew misses at a 10% margin); 7 nets of checker markers freed
     - +20.6
     - +15.0, +15.0

Slack is in the stage's own extraction after each pass. Every routing round
of every pass ended with 0 router violations. The fourth pass resized
``_085834_``, the INVx1 start cell that drives net ``_039093_``, whose slew
was the last electrical miss of run change-4, and the legalizer moved it one
site::

    fail placement: 1 changes: _085834_ (was 239.49 17.82 R0, is 239.436 17.82 R0)

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS kromeriz_pnc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   READY PATH PASS: 197 endpoints, worst setup +137.6 ps, worst hold +42.3 ps, 0 failures
   make eco-signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - change-4
     - change-5
   * - Setup, SS
     - +20.9 ps (stage)
     - +20.9 ps (sign-off)
   * - Hold, FF, both modes
     - +15.0 ps
     - +15.0 ps (sign-off)
   * - Worst slew, SS
     - 331.1 ps, 4 pins over
     - 289.2 ps (``eco__085446_/A1``), 0 over
   * - Router and deck
     - 1 corner spacing
     - 0, deck clean on its windows
   * - Cells added, removed, resized, moved
     - 890, 374, 25, 4
     - 895, 374, 26, 5
   * - Nets rerouted (goal at most 3,000)
     - 2,880
     - 2,896

The own checks of ``make eco-signoff`` passed: exceptions file equal to the
generated one, four-state reset, scan shift through every chain, floorplan,
targets and the ready path. ``make eco-views`` then wrote the views of the
ECO's database and read them back (``views-check: every view read back``).

Not checked: the DRC deck's sample of windows and the missing LVS deck are
as for release 1.1. The views' read-back is the one described in
``views-readback.rst``, which judges the timing models less strictly than the
tree's later read-back does.
