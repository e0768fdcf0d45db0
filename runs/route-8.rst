route-8: the committed flow, whose ECO stage repairs only a miss, signed off
===========================================================================

Route-8 is ``make signoff FLOW_THREADS=12 THREADS=14`` on commit 349b3f8,
in the clone and build folder that ran route-6 and route-7, alone on the
machine but for the one-thread trace of run route-7. The stamps found
synthesis to routing up to date (their inputs are those of route-6, whose
stages up to routing ran from an empty build folder at commit a9a5e55), so
the ECO stage, fill, the final stage, the project's own checks and the
whole sign-off run ran. It shows that the flow as committed, with the ECO
stage of commit 16ed3ad set back to repairing only a miss, gives route-6's
signed-off database.

ECO stage
---------

Both passes extracted their input in a session of their own and timed it:

.. code-block:: text

   eco before: flow slow setup 22.4 ps hold 16.6 ps
   eco before: flow fast setup 198.4 ps hold 2.7 ps
   eco before: shift slow hold 16.6 ps
   eco before: shift fast hold 5.3 ps
   eco: 0 misses of a bar, 2 hold checks under the 10 ps margin on the router's database
   eco: nothing misses a bar, the router's database goes on unchanged
   eco_wire_check: 65475 nets before, 65475 after, 0 listed as rerouted
   eco_wire_check: 65475 untouched nets with unchanged wiring
   eco_wire_check: PASS

The stage's output (``5_2_route.odb``), the final database
(``6_final.odb``) and the final netlist are byte for byte those of route-6
(equal MD5 sums, against copies kept from route-6); the GDS files differ
in their bytes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kromeriz_pnc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record check passed (23 of 23 items, against ``runs/signoff.csv``,
route-6's record). Every other step of ``make
signoff`` passed: ``XPROP PASS``, ``SCAN PASS``, ``check_floorplan:
PASS``, ``TARGETS PASS`` and ``READY PATH PASS: 171 endpoints, worst setup
+141.6 ps, worst hold +43.1 ps, 0 failures``, ending with ``make signoff:
every step passed``. Sign-off's figures:

.. code-block:: text

   setup_slack_ns=0.022645 hold_slack_ns=0.002746 cell_area_um2=9274.6
   wire_length_um=4.2692e+05 power_mw=84.904 sweep_rate_gap_pct=0
   die_area_um2=70764

These are route-6's figures, so the README's targets table, taken from
route-6, stands for the committed flow as well.
