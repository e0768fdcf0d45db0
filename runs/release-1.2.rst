Release 1.2
===========

Release 1.2 adds the ``SATURATED`` register at offset 0x018 to release 1.1,
as a functional ECO on release 1.1's final database. Its database is run
change-5's: ``make eco-signoff`` at commit 92dd5dd from an empty build folder,
with its sign-off again at b0113c2 after the exceptions file gained one
resized start cell. The ECO's final database and netlist have SHA-1
c8083bfbc01d and f58ed7ce526f.

The release run was made at commit 5cae4a3, which adds the passing run's
rows to ``runs/signoff.csv``, with the checkout clean::

    signoff run signoff/kromeriz_pnc_eco.toml -j 8 --release --out build/signoff/eco_release

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS kromeriz_pnc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check of the run passed as well: lock, design, size, structure,
placement, crossings, grid, bench, parasitics, corners, LVS, coverage,
power, constrained, clocks, exceptions, SDC, macros, equivalence, RTL,
IR drop, routing, gate-level simulation and mutants. ``make eco-views``
wrote the hand-off views of the database and read them back at SS and FF
in both modes (``views-check: every view read back``).

The figures are in the README's targets table and in ``change-5.rst``.
Shift mode was signed off with the constraints of that commit, which hold
``scan_en`` at 1 and so leave the registers behind the clock gates without
a clock in that mode, and the views' read-back of that commit does not fail
on an optimistic timing model. Both were corrected in the tree afterwards
and have not been run on this database. The DRC deck's sample of windows,
the missing LVS deck and the SRAMs' black boxes are as for release 1.1.
