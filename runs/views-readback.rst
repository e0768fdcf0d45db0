views-readback: hand-off views of route-5, written and read back
=================================================================

The views were written from the final database of run route-5 (the flow of
commit 2763b29 on the RTL of commit 2be60d5) with ``make views``, and read
back with ``make views-check``. Both targets ran whole, the notch step of the
abstract included, and both passed. The generator already bounds the
latency-free delays at the outputs, and the port table already has bracketed
bus patterns. Both were mended on route-3, the first run whose views were
written and read back, and the section Shift-mode port slack keeps that
run's figures.

Written
-------

All twelve views came out: GDS, abstract LEF, netlist, pin order, SS and FF
timing models, SS and FF SPEF, and the hand-off SDC for the func and shift
modes at SS and FF. Each corner ran in sessions of its own. The hand-off
SDC gives the insertion delays as numbers (log lines without their
reference pins):

.. code-block:: text

   views: func ss clk insertion late 368.5 early 318.3 mean 343.4 least 310.7 most 376.5 registers 8622
   views: func ss hclk insertion late 193.7 early 167.3 mean 180.5 least 166.6 most 196.9 registers 915
   views: shift ss clk insertion late 365.6 early 315.6 mean 340.6 least 326.5 most 357.2 registers 5947
   views: func ff clk insertion late 239.9 early 208.4 mean 224.2 least 202.5 most 249.9 registers 8622
   views: func ff hclk insertion late 118.5 early 102.7 mean 110.6 least 99.0 most 122.1 registers 915
   views: shift ff clk insertion late 238.9 early 207.6 mean 223.3 least 215.4 most 234.5 registers 5947

``hclk`` is the same in both modes. The func means equal the clock arrivals
of the route-5 sign-off run (343.4 and 224.2 ps for ``clk``), and the SS
spread equals its skew of 65.8 ps. Against route-3 the ``clk`` spread at SS
fell from 109.4 to 65.8 ps, and the mean of ``hclk`` rose from 131.8 to
180.5 ps.

Shift-mode port slack
---------------------

This section gives the figures of route-3, on which the fault was found and
mended. The check was not run again with the former SDC on route-5.

The views first written on route-3 failed the read-back in shift mode. The
ready and demapper outputs and ``rst_n`` had more setup slack with the
hand-off SDC than on the database, by the late insertion delay of ``clk``.
Their worst paths all run from ``rst_n`` through the reset bypass to an
output, under the project's ``set_max_delay -ignore_clock_latency 8000``.
A path delay that ignores clock latency takes the output delay at its value
alone and drops the clock arrival at the reference pin, so the project SDC
gives the path from ``rst_n`` to ``dm_valid`` at SS:

.. code-block:: text

   8000.0 8000.0   max_delay
   -2000.0 6000.0   output external delay
          6000.0   data required time

The hand-off output delay is the budget less the insertion delay, and the
former SDC gave the same path a required time of 6,373.5 ps. The generator
now follows every maximum or minimum delay that ignores clock latency with a
bound on the same paths to the outputs of each clock, less that clock's
insertion delay, for example:

.. code-block:: text

   set_max_delay -ignore_clock_latency [expr {8000 - $clk_insertion_late}] -from [get_ports {rst_n}] -to [get_ports {fft0_ready ...}]

The bounds between ``clk`` and ``hclk`` get the same treatment. In func mode
no path runs from an input to an output, and on route-3 the worst slack of
every group was the same with and without the new bounds.

The port table had a fault of its own. Its pattern ``fft0_re*`` took
``fft0_ready`` into the FFT inputs, so that group showed the output's
figure. Bus patterns now carry brackets, every pattern must match a port,
and no port may fall in two groups. A row for paths from input to output was
added.

.. list-table:: Worst setup slack in shift mode, route-3, ps
   :header-rows: 1

   * - Ports
     - Database, SS
     - Former SDC, SS
     - Hand-off SDC, SS
     - Database, FF
     - Former SDC, FF
     - Hand-off SDC, FF
   * - ready outputs
     - 5,190.7
     - 5,564.1
     - 5,190.6
     - 5,504.8
     - 5,746.9
     - 5,504.8
   * - demapper outputs
     - 5,174.9
     - 5,548.3
     - 5,174.8
     - 5,519.4
     - 5,761.5
     - 5,519.4
   * - ``rst_n``
     - 5,174.9
     - 5,548.3
     - 5,174.8
     - 5,504.8
     - 5,746.9
     - 5,504.8

Read back
---------

.. list-table::
   :header-rows: 1

   * - View
     - Read into
     - Checked
     - Result
   * - GDS
     - KLayout
     - one top cell, extent equal to the LEF outline
     - 302.994 x 233.550 um, pass
   * - LEF
     - OpenROAD, with the kit's technology LEF
     - pins on the south edge and outside every obstruction, supplies on
       M9, obstructions on M1 to M9 and the threshold-voltage layers, order
       as in the pin order file
     - 265 signal pins, pass
   * - Liberty, SS and FF
     - OpenROAD, each in its own session, as the cell of a small top with
       one instance linked to the LEF
     - links, and port slack against the database
     - pass, figures below
   * - netlist and SPEF
     - OpenROAD, with the kit's LEF and Liberty
     - links, and as many drivers without parasitics as on the database
     - 941 unannotated and none partly annotated, pass
   * - SDC, func and shift
     - OpenROAD, on the netlist and SPEF
     - port slack within 1 ps of the database's with the project SDC
     - pass at SS and FF in both modes

Port timing
-----------

Worst slack of each port group on the netlist with its SPEF and the
hand-off SDC. Every figure equals the database's with the project SDC within
0.1 ps.

.. list-table:: func mode, route-5, ps
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - 360 in
     - +37.5
     - +13.6
     - +258.9
     - +4.0
   * - ready outputs
     - 400 out
     - +91.2
     - +134.8
     - +225.9
     - +77.3
   * - estimate inputs
     - 445 in
     - +29.6
     - +53.3
     - +202.4
     - +12.8
   * - ``dm_ready``
     - 480 in
     - +157.6
     - +76.3
     - +266.1
     - +21.4
   * - demapper outputs
     - 400 out
     - +170.4
     - +79.3
     - +291.9
     - +31.2
   * - AHB-Lite inputs
     - 1,250 in
     - +363.8
     - +47.5
     - +710.6
     - +19.0
   * - AHB-Lite outputs
     - 1,250 out
     - +311.3
     - +121.7
     - +712.2
     - +57.7
   * - ``rst_n``
     - 889 maximum delay
     - +482.7
     - none
     - +630.6
     - none

.. list-table:: shift mode, route-5, 2,000 ps budgets, ps
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - +7,511.4
     - +10.9
     - +7,730.9
     - +3.2
   * - ready outputs
     - +5,296.4
     - +137.5
     - +5,546.4
     - +78.1
   * - estimate inputs
     - +7,588.5
     - +50.6
     - +7,759.4
     - +12.0
   * - ``dm_ready``
     - +7,751.5
     - +73.6
     - +7,858.1
     - +20.6
   * - demapper outputs
     - +5,374.6
     - none
     - +5,612.3
     - none
   * - AHB-Lite inputs
     - +7,161.8
     - +47.5
     - +7,508.6
     - +19.0
   * - AHB-Lite outputs
     - +7,109.3
     - +121.7
     - +7,510.2
     - +57.7
   * - ``rst_n``
     - +5,296.4
     - none
     - +5,546.4
     - none
   * - ``scan_in``, ``scan_en``
     - +7,641.2
     - +113.6
     - +7,755.8
     - +69.7
   * - ``scan_out``
     - +7,604.4
     - +213.0
     - +7,765.6
     - +114.1
   * - inputs to outputs
     - +5,296.4
     - none
     - +5,546.4
     - none

The scan inputs, which missed hold by 43.9 ps at SS and 45.3 ps at FF on
route-3, now meet it at both corners.

Timing models against the database
-----------------------------------

Worst port slack in func mode through each model at the top, less the
database's (route-5):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - +37.6
     - +23.2
     - +18.3
     - +16.1
   * - ready outputs
     - +11.6
     - +175.2
     - +9.6
     - +115.3
   * - estimate inputs
     - +25.1
     - +19.4
     - +14.2
     - +12.8
   * - ``dm_ready``
     - +24.4
     - +23.9
     - +14.9
     - +13.8
   * - demapper outputs
     - +7.1
     - +12.2
     - +2.0
     - +7.7
   * - AHB-Lite inputs
     - +45.0
     - +12.5
     - +30.0
     - +3.8
   * - AHB-Lite outputs
     - +4.3
     - +367.1
     - -1.2
     - +185.6
   * - ``rst_n``
     - +325.9
     - none
     - +218.2
     - none

The models are optimistic everywhere except for setup on the AHB-Lite
outputs at FF, and most for hold at the outputs. The ``rst_n`` row does not
compare like with like, because the model has no maximum-delay exception and
times ``rst_n`` against the clock. The check prints these differences but
does not judge them.

Bad inputs
----------

``make views-check`` was run on copies of the route-3 views written by
``tests/bad/damage_views.py``, each with a work folder of its own. These
runs were not repeated on route-5, so the counts below are route-3's:

.. list-table::
   :header-rows: 1

   * - Damage
     - Stopped with
   * - FF model dropped
     - ``views-check: missing kromeriz_pnc_ff.lib``
   * - ``clk`` moved 1 um north
     - ``views-check: clk off the south edge, clk under an obstruction``
   * - one M5 obstruction over the outline, as ``write_abstract_lef`` writes it
     - ``views-check: clk under an obstruction, dm_data[0] under an
       obstruction, ...`` for all 265 signal pins
   * - 34,845 of 69,690 nets dropped from the SS SPEF
     - ``views-check: unannotated and partly annotated drivers 35116 0 on the
       netlist, 271 0 on the database``

What failed or was not checked
------------------------------

* The check compares the worst slack of each port group only. A difference
  on a path that is not the worst of its group goes unseen. Route-5 has no
  path from an input to an output in func mode, so the new bounds are not
  exercised there.
* In shift mode the timer sees only 5,947 of the 8,622 ``clk`` registers,
  because it passes no edge through a clock gate whose test enable is held
  high. The other 2,675 registers have no clock there, on the database as in
  the views, so their shift paths are not timed. The shift SDC's insertion
  delay of ``clk`` counts the 5,947.
* The database has 941 drivers without parasitics against 271 on route-3.
  The check holds the netlist to the database's count and does not judge
  the count itself.
* The views are of route-5. The flow as committed since, with the ECO stage
  and the second repair of the ``test_mode`` net, has not been run to GDS.
* The M9 obstruction covers the whole outline, the ``VDD`` and ``VSS`` pins
  included. The check holds only the signal pins clear of obstructions.
* No TT views were written. No top has routed to the notched pins, and no
  DRC has been run on the abutment at the south edge.
* The kit has one set of extraction rules, so the SS and FF SPEF hold the
  same values.
