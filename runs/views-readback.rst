views-readback: hand-off views of route-3, written and read back
=================================================================

The views were written from the final database of run route-3
(``6_final.odb`` and ``6_final.gds``, copied unchanged into the build
folder) with ``make -o final views FLOW_THREADS=4``, so that no flow stage
ran again, and read back with ``make views-check FLOW_THREADS=4``. Both
targets ran whole, the notch step of the abstract included, and both passed.
The RTL is that of route-3.

Written
-------

All twelve views came out: GDS, abstract LEF, netlist, pin order, SS and FF
timing models, SS and FF SPEF, and the hand-off SDC for the func and shift
modes at SS and FF. Each corner ran in sessions of its own. The notch step
reported ``open_pin_access: 265 pins opened on M5``. The hand-off SDC gives
the insertion delays as numbers (log lines without their reference pins):

.. code-block:: text

   views: func ss clk insertion late 367.0 early 315.6 mean 341.3 least 293.8 most 403.2 registers 8635
   views: func ss hclk insertion late 141.9 early 121.8 mean 131.8 least 127.2 most 141.1 registers 915
   views: shift ss clk insertion late 373.5 early 321.4 mean 347.5 least 293.8 most 403.2 registers 5960
   views: func ff clk insertion late 236.3 early 205.1 mean 220.7 least 191.4 most 263.9 registers 8635
   views: func ff hclk insertion late 82.9 early 71.6 mean 77.2 least 72.6 most 86.6 registers 915
   views: shift ff clk insertion late 242.1 early 209.3 mean 225.7 least 208.6 most 263.9 registers 5960

``hclk`` is the same in both modes. The func means equal the clock arrivals
of the route-3 sign-off run (341.3 and 220.7 ps for ``clk``), and the SS
spread equals its skew of 109.4 ps.

Shift-mode port slack
---------------------

The views written before this run failed the read-back in shift mode. The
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
no path runs from an input to an output, and the worst slack of every group
is the same with and without the new bounds.

The port table had a fault of its own. Its pattern ``fft0_re*`` took
``fft0_ready`` into the FFT inputs, so that group showed the output's
figure. Bus patterns now carry brackets, every pattern must match a port,
and no port may fall in two groups. A row for paths from input to output was
added.

.. list-table:: Worst setup slack in shift mode, ps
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
       M9, obstructions on M1 to M7, order as in the pin order file
     - 265 signal pins, pass
   * - Liberty, SS and FF
     - OpenROAD, each in its own session, as the cell of a small top with
       one instance linked to the LEF
     - links, and port slack against the database
     - pass, figures below
   * - netlist and SPEF
     - OpenROAD, with the kit's LEF and Liberty
     - links, and as many drivers without parasitics as on the database
     - 271 unannotated and none partly annotated, pass
   * - SDC, func and shift
     - OpenROAD, on the netlist and SPEF
     - port slack within 1 ps of the database's with the project SDC
     - pass at SS and FF in both modes

Port timing
-----------

Worst slack of each port group on the netlist with its SPEF and the
hand-off SDC. Every figure equals the database's with the project SDC within
0.1 ps.

.. list-table:: func mode, ps
   :header-rows: 1

   * - Ports
     - Budget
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

.. list-table:: shift mode, 2,000 ps budgets, ps
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - FFT inputs
     - +7,487.4
     - +16.2
     - +7,713.3
     - +4.7
   * - ready outputs
     - +5,190.6
     - +142.9
     - +5,504.8
     - +80.9
   * - estimate inputs
     - +7,601.8
     - +63.1
     - +7,769.1
     - +22.5
   * - ``dm_ready``
     - +7,734.3
     - +82.8
     - +7,852.0
     - +23.4
   * - demapper outputs
     - +5,174.8
     - none
     - +5,519.4
     - none
   * - AHB-Lite inputs
     - +7,285.5
     - +47.2
     - +7,581.9
     - +15.6
   * - AHB-Lite outputs
     - +7,191.0
     - +116.4
     - +7,558.0
     - +57.6
   * - ``rst_n``
     - +5,174.8
     - none
     - +5,504.8
     - none
   * - ``scan_in``, ``scan_en``
     - +7,661.6
     - -43.9
     - +7,768.7
     - -45.3
   * - ``scan_out``
     - +7,656.2
     - +127.8
     - +7,782.6
     - +73.9
   * - inputs to outputs
     - +5,174.8
     - none
     - +5,504.8
     - none

The scan inputs miss hold by 43.8 ps at SS and 45.3 ps at FF on the database
with this timer. Sign-off reported 49.6 ps at SS for the same path.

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

Bad inputs
----------

``make views-check`` was run on copies of these views written by
``tests/bad/damage_views.py``, each with a work folder of its own:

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
  on a path that is not the worst of its group goes unseen, and the new
  bounds in func mode are not exercised by any path of route-3.
* In shift mode the timer sees only 5,960 of the 8,635 ``clk`` registers,
  because it passes no edge through a clock gate whose test enable is held
  high. The other 2,675 registers have no clock there, on the database as in
  the views, so their shift paths are not timed. The shift SDC's insertion
  delay of ``clk`` counts the 5,960.
* The M9 obstruction covers the whole outline, the ``VDD`` and ``VSS`` pins
  included. The check holds only the signal pins clear of obstructions.
* No TT views were written. No top has routed to the notched pins, and no
  DRC has been run on the abutment at the south edge.
* The kit has one set of extraction rules, so the SS and FF SPEF hold the
  same values.
