views-readback: hand-off views of route-3, written and read back
=================================================================

The views were written from the final database of run route-3
(``6_final.odb`` and ``6_final.gds``, copied unchanged into the build
folder) with ``make -o final views FLOW_THREADS=4``, so that no flow stage
ran again, and read back with ``make views-check FLOW_THREADS=4``. The RTL
is that of route-3.

Written
-------

All twelve views came out: GDS, abstract LEF, netlist, pin order, SS and FF
timing models, SS and FF SPEF, and the hand-off SDC for the func and shift
modes at SS and FF. Each corner ran in sessions of its own. The hand-off SDC
is generated from the database and gives the insertion delays as numbers:

.. code-block:: text

   views: func ss clk insertion late 367.0 early 315.6 mean 341.3 least 293.8 most 403.2 registers 8635
   views: func ss hclk insertion late 141.9 early 121.8 mean 131.8 least 127.2 most 141.1 registers 915
   views: func ff clk insertion late 236.3 early 205.1 mean 220.7 least 191.4 most 263.9 registers 8635
   views: func ff hclk insertion late 82.9 early 71.6 mean 77.2 least 72.6 most 86.6 registers 915
   views: shift ss clk insertion late 373.5 early 321.4 mean 347.5 least 293.8 most 403.2 registers 5960

The means equal the clock arrivals of the route-3 sign-off run (341.3 and
220.7 ps for ``clk``), and the SS spread equals its skew of 109.4 ps.

The views that the former script wrote for route-3 had no wire delay in
their timing models. It extracted parasitics but never read them into the
timer. Its SS model gave ``dm_valid`` a clock-to-output of 436 to 668 ps
over the load table, and the new one 661 to 893 ps. At FF the figures are
249 to 355 ps before and 405 to 511 ps now.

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
       M9, obstructions on M1 to M7, order as in the pin order file
     - pass after the notches (see below)
   * - Liberty, SS and FF
     - OpenROAD, each in its own session, as the cell of a small top with
       one instance linked to the LEF
     - links, and port slack against the database
     - pass, figures below
   * - netlist and SPEF
     - OpenROAD, with the kit's LEF and Liberty
     - links, 271 drivers without parasitics as on the database
     - pass
   * - SDC, func and shift
     - OpenROAD, on the netlist and SPEF
     - port slack within 1 ps of the database's with the project SDC
     - func pass at SS and FF, shift fails at SS and FF

The first read-back failed the LEF as ``write_abstract_lef
-bloat_occupied_layers`` wrote it:

.. code-block:: text

   Error: check_abstract.tcl, 144 views-check: clk under an obstruction, dm_data[0] under an obstruction, ...

Its M5 obstruction covered the whole outline and with it all 265 pins, so a
top's router would find no access point. ``make views`` now cuts a notch
around each pin. On this run the notch step was run by hand on the LEF
already written, with the same command that the make file now holds.

Port timing
-----------

Worst slack of each port group in func mode, on the netlist with its SPEF
and the hand-off SDC. Every figure equals the database's with the project
SDC within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - 360 in
     - +22.9
     - +10.4
     - +248.1
     - +0.5
   * - ready outputs
     - 400 out
     - +105.2
     - +148.7
     - +249.5
     - +85.1
   * - estimate inputs
     - 445 in
     - +52.3
     - +57.3
     - +218.9
     - +18.3
   * - ``dm_ready``
     - 480 in
     - +149.8
     - +77.0
     - +266.8
     - +19.2
   * - demapper outputs
     - 400 out
     - +97.5
     - +87.0
     - +262.3
     - +38.3
   * - AHB-Lite inputs
     - 1,250 in
     - +487.5
     - +47.2
     - +783.9
     - +15.5
   * - AHB-Lite outputs
     - 1,250 out
     - +393.0
     - +116.4
     - +760.0
     - +57.6
   * - ``rst_n``
     - 889 maximum delay
     - +439.3
     - none
     - +605.5
     - none

In shift mode the scan inputs miss hold by 43.8 ps at SS and 45.3 ps at FF
on this timer. Sign-off reported 49.6 ps at SS for the same path.

Timing models against the database
-----------------------------------

Worst port slack in func mode through each model at the top, less the
database's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - +27.0
     - +23.4
     - +14.4
     - +16.6
   * - ready outputs
     - +11.9
     - +134.4
     - +16.0
     - +81.6
   * - estimate inputs
     - +32.7
     - +24.4
     - +16.6
     - +17.3
   * - ``dm_ready``
     - +26.1
     - +24.0
     - +15.1
     - +14.5
   * - demapper outputs
     - +5.1
     - +13.0
     - +2.1
     - +7.5
   * - AHB-Lite inputs
     - +36.1
     - +14.2
     - +22.3
     - +5.4
   * - AHB-Lite outputs
     - +8.7
     - +341.7
     - +1.9
     - +167.4

The models are optimistic everywhere, and most for hold at the outputs.
``rst_n`` is left out, since the model has no maximum-delay exception and
times it against the clock. The check prints these differences but does not
judge them.

What failed or was not checked
------------------------------

* In shift mode the hand-off SDC gives the FFT inputs, the ready and
  demapper outputs and ``rst_n`` more setup slack than the database, by the
  late insertion delay of ``clk`` to 0.1 ps (+373.4 ps at SS, +242.1 ps at
  FF). The other groups agree. The cause is not found, and
  ``make views-check`` stops there. The FF sessions were then run one by one
  with the same scripts.
* In shift mode the timer sees only 5,960 of the 8,635 ``clk`` registers,
  because it passes no edge through a clock gate whose test enable is held
  high. The shift SDC's insertion delay of ``clk`` counts those registers.
* The full ``make views`` was not run again after the notch step was added.
* No TT views were written. No top has routed to the notched pins.
* The bad-input maker of the views check drops the FF model, moves a pin off
  the south edge, or cuts the SS SPEF in half. The dropped model stopped the
  check with ``views-check: missing kromeriz_pnc_ff.lib``, and ``clk`` moved
  1 um north stopped it with ``views-check: clk off the south edge, clk under
  an obstruction``. The cut SPEF was not tried.
