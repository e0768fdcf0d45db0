route-11: the committed flow from an empty build folder
========================================================

Route-11 is the committed flow run from an empty build folder: a clean
clone of commit 2f8dfd5 with ``build/`` linked to a new, empty folder ran
``make grt FLOW_THREADS=3`` beside route-10's ECO stage, and then, pulled to
commit 709664d (which adds only route-10's ``runs/signoff.csv``, no input
of any stage), ``make signoff FLOW_THREADS=12 THREADS=14``, alone on the
machine but for the niced CI rehearsal of commit 194d274 during routing.
Without ``--record``, sign-off's record check compares it with route-10's
record.

Stages up to routing
--------------------

Every database up to the router's was equal byte for byte to route-6's,
which ran from an empty build folder at commit a9a5e55 with 12 threads:

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-1, first 12 digits, route-6 and route-11
   * - ``1_synth.odb``
     - e3a8edc69f42
   * - ``3_place.odb``
     - d3698bed464b
   * - ``4_cts.odb``
     - e7edbb291037
   * - ``5_1_grt.odb`` (route-11 at 3 threads)
     - 80f0c5ecc5b3
   * - ``5_2_route_pre_eco.odb``
     - 2051984201f1

Synthesis to global route took 24 min at 3 threads; detailed routing took
22 min 8 s at 12 threads with a peak of 31.9 GB and went 13,701 violations
after its first pass to 0, as in route-6.

ECO stage to sign-off
---------------------

The ECO stage then did what it did in route-10, round for round: 231 and
15 cells added in its two passes; in pass 1 the router's checker found 79,
32, 24 and 19 markers naming a routed net after rounds 1 to 4 (62, 10, 5
and 0 of them corner spacing), in pass 2 9 and then 0; 858 nets routed
again. It took 74 min. The wiring check passed:

.. code-block:: text

   eco_wire_check: 65475 nets before, 65721 after, 858 listed as rerouted
   eco_wire_check: 64863 untouched nets with unchanged wiring
   eco_wire_check: PASS

The ECO stage's output, the final database and the final netlist are equal
byte for byte to route-10's (SHA-1 ``eb1317c65832``, ``cb7f31adf3d0`` and
``f52fe31ec59a``). Every step of ``make signoff`` passed (``XPROP PASS``,
``SCAN PASS``, ``check_floorplan: PASS``, ``TARGETS PASS``, ``READY PATH
PASS: 171 endpoints, worst setup +141.5 ps, worst hold +43.2 ps``, ``make
signoff: every step passed``), and sign-off's record check found every
figure as route-10 recorded it:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   figures: ... cell_area_um2=9292.6 wire_length_um=4.2708e+05 power_mw=84.924
     period_ns=0.889 setup_slack_ns=0.022138 hold_slack_ns=0.006365 ...
     sweep_rate_gap_pct=0
   SIGNOFF PASS kromeriz_pnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of route-10's record (``runs/route-10.rst``) and
``runs/signoff.csv`` therefore stand for the committed flow from an empty
build folder.

Clock groups
------------

``make clock-groups FLOW_THREADS=8`` on the final database, with sign-off's
parasitics and no derates, measured the specification's own tree targets
(section Clocks of the specification, whose table now has route-11's
columns): skew within a clock-gate branch 6.6 to 37.4 ps at FF, over the
10 ps target on 10 of 14 branches (route-6: 37.3 ps); macros -42.0 to
-18.5 ps from the register mean at SS, ``u_est.u_macro`` 2.0 ps earlier
than the -40 ps target (route-6: 1.8 ps); every other group within its
target. The ECO stage added no clock buffer; it routed one leaf clock net,
``clknet_leaf_551_clk_regs``, again.
