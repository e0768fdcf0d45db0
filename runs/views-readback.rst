views-readback: hand-off views of route-6, written and read back
=================================================================

The views were written from the final database of run route-6 (the flow of
commit 1b769c0 on the RTL of commit 2be60d5) with ``make views``, and read
back with ``make views-check``, from commit 9f63175 (see run release-1.0).
Both targets ran
whole, the notch step of the abstract included, and both passed
(``views-check: every view read back``). The generator bounds the
latency-free delays at the outputs, and the port table has bracketed bus
patterns. Both were mended on route-3, the first run whose views were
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

   views: func ss clk insertion late 368.8 early 318.2 mean 343.5 least 317.5 most 378.7 registers 8622
   views: func ss hclk insertion late 194.0 early 167.5 mean 180.8 least 167.6 most 196.4 registers 915
   views: shift ss clk insertion late 363.0 early 313.2 mean 338.1 least 326.5 most 352.4 registers 5947
   views: func ff clk insertion late 239.1 early 207.5 mean 223.3 least 209.5 most 248.6 registers 8622
   views: func ff hclk insertion late 118.6 early 102.8 mean 110.7 least 99.8 most 121.9 registers 915
   views: shift ff clk insertion late 236.5 early 205.5 mean 221.0 least 214.5 most 230.4 registers 5947

``hclk`` is the same in both modes. The func means equal the clock arrivals
of the route-6 sign-off run (343.5 and 223.3 ps for ``clk``), and the SS
spread of 61.2 ps equals its skew of 61.1 ps within rounding. Against
route-5 the ``clk`` spread at SS fell from 65.8 to 61.2 ps.

Shift-mode port slack
---------------------

This section gives the figures of route-3, on which the fault was found and
mended. The check was not run again with the former SDC on route-5 or route-6.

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

.. list-table:: func mode, route-6, ps
   :header-rows: 1

   * - Ports
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - 360 in
     - +25.0
     - +16.8
     - +257.6
     - +5.2
   * - ready outputs
     - 400 out
     - +78.8
     - +134.6
     - +224.6
     - +77.7
   * - estimate inputs
     - 445 in
     - +22.7
     - +56.5
     - +198.3
     - +17.9
   * - ``dm_ready``
     - 480 in
     - +152.5
     - +81.0
     - +263.6
     - +24.0
   * - demapper outputs
     - 400 out
     - +158.0
     - +85.8
     - +287.8
     - +38.6
   * - AHB-Lite inputs
     - 1,250 in
     - +359.3
     - +51.3
     - +711.4
     - +18.3
   * - AHB-Lite outputs
     - 1,250 out
     - +317.7
     - +122.2
     - +716.4
     - +58.3
   * - ``rst_n``
     - 889 maximum delay
     - +482.4
     - none
     - +631.3
     - none

.. list-table:: shift mode, route-6, 2,000 ps budgets, ps
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - +7,501.8
     - +11.8
     - +7,731.2
     - +3.2
   * - ready outputs
     - +5,299.5
     - +139.6
     - +5,548.2
     - +79.7
   * - estimate inputs
     - +7,584.5
     - +51.5
     - +7,756.9
     - +15.9
   * - ``dm_ready``
     - +7,749.3
     - +76.0
     - +7,857.2
     - +22.0
   * - demapper outputs
     - +5,364.1
     - none
     - +5,611.4
     - none
   * - AHB-Lite inputs
     - +7,157.3
     - +51.3
     - +7,509.4
     - +18.3
   * - AHB-Lite outputs
     - +7,115.7
     - +122.2
     - +7,514.4
     - +58.3
   * - ``rst_n``
     - +5,299.5
     - none
     - +5,548.2
     - none
   * - ``scan_in``, ``scan_en``
     - +7,619.3
     - +107.5
     - +7,736.9
     - +63.0
   * - ``scan_out``
     - +7,522.7
     - +215.4
     - +7,706.0
     - +117.0
   * - inputs to outputs
     - +5,299.5
     - none
     - +5,548.2
     - none

The scan inputs, which missed hold by 43.9 ps at SS and 45.3 ps at FF on
route-3, now meet it at both corners.

Timing models against the database
-----------------------------------

Worst port slack in func mode through each model at the top, less the
database's (route-6):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - +38.1
     - +23.0
     - +16.4
     - +15.9
   * - ready outputs
     - +12.2
     - +176.6
     - +9.8
     - +116.6
   * - estimate inputs
     - +25.0
     - +24.7
     - +13.9
     - +12.8
   * - ``dm_ready``
     - +24.5
     - +23.8
     - +14.7
     - +13.7
   * - demapper outputs
     - +5.8
     - +11.6
     - +2.1
     - +7.6
   * - AHB-Lite inputs
     - +45.2
     - +12.6
     - +30.0
     - +3.8
   * - AHB-Lite outputs
     - +4.3
     - +367.7
     - -1.2
     - +184.9
   * - ``rst_n``
     - +325.7
     - none
     - +217.7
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
runs were not repeated on route-5 or route-6, so the counts below are
route-3's:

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
  on a path that is not the worst of its group goes unseen. Route-6 has no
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
* The M9 obstruction covers the whole outline, the ``VDD`` and ``VSS`` pins
  included. The check holds only the signal pins clear of obstructions.
* No TT views were written. No top has routed to the notched pins, and no
  DRC has been run on the abutment at the south edge.
* The kit has one set of extraction rules, so the SS and FF SPEF hold the
  same values.
