Kromeriz-PNC integration notes
==============================

Kromeriz-PNC is delivered as a hard macro for the modem top, which places two
copies, one per carrier. This note gives what the top needs beyond the
interface manual.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``kromeriz_pnc.gds``
   * - abstract
     - ``kromeriz_pnc.lef``
   * - timing, slow and fast
     - ``kromeriz_pnc_ss.lib``, ``kromeriz_pnc_ff.lib``
   * - netlist
     - ``kromeriz_pnc.v``
   * - parasitics
     - ``kromeriz_pnc.spef``
   * - constraints
     - ``kromeriz_pnc.sdc``
   * - pin order
     - ``flow/pin_order.cfg``

Each timing view is written in an OpenROAD session with only its own corner
loaded, from constraints without driving cells, so the fast view keeps the
fast clock-to-output delays.

Placement
---------

Every pin is on the south edge, on M5, in the neighbours' order from west to
east: FFT ingress layer 0, layer 1, estimate load, demapper output, AHB-Lite,
then clocks, resets and scan. The macro should be placed with its south edge
facing the FFT, the channel estimator and the demapper. Signals inside the
block use M2 to M7. M8 and M9 carry the block's power grid, and its supply
pins are M9 straps, which the top connects from its own grid.

Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``hclk`` (400 MHz) are asynchronous to each other. The
block's clock trees start at the pins, and the timing views give their
insertion delays, which the top balances against the neighbours' registers.
``rst_n`` is synchronized inside for assertion and release and needs ``clk``
running for at least three cycles to take effect. ``hresetn`` must be
synchronous to ``hclk``, as AHB-Lite releases it.

Start-up
--------

After reset, software writes the chunk counts, the chunk starts and the
loading, writes ``CTRL.COMMIT`` and waits until it reads 0. The estimator then
sends its first load, and the FFT may start. Symbols that start filling
before the first complete load leave with identity taps and set
``STATUS.NO_ESTIMATE``. A new configuration takes effect together with the
next complete estimate load.

Test
----

``test_mode`` high bypasses the core reset synchronizer and enables the scan
ports. ``scan_en`` high shifts all eight chains, seven on ``clk`` and one on
``hclk``, with both clocks at 10 ns. ASAP7 scan flops have only an inverted
output, so a chain may invert its data. Chain lengths are given in the
run records.

Power
-----

The block's static IR drop is held to 2% per rail from its M9 supply pins,
with 3 mW for each buffer macro and 1.5 mW for the estimate macro. The top's
own drop adds to it, so the modem's budget for a rail is shared between the
two levels.
