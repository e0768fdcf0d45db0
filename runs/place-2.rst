place-2: one lane, pipelined Gram search, placement repair
==========================================================

This run placed the RTL of commit f15b6d8: one sweep lane, the Gram's
chunk search reading registered start checks, the estimate copy one cycle
after the last word and the four-phase crossings. The flow's own mode now
holds ``test_mode`` low, and a setup repair runs after detailed placement.

.. image:: place-2.png

Figures at SS after detailed placement and repair, from
``flow/scripts/place_report.tcl``:

.. code-block:: text

   cells 60905 (flops 9451), area 8627.6 um2, taps 8900, macros 9
   vt share: SLVT 13.7%, LVT 20.8%, RVT 65.5%
   utilization 52.82% (cells, taps and macros over the core)
   setup wns 3.0 ps, tns 0.0 ps (slow corner)
   hold wns -11.5 ps (fast corner, ideal clocks)

    slack ps levels  unit                endpoint (from)
         3.0     11  u_ingress1          u_ingress1.count[11]$_SDFFE_PP0P_/D (fft1_valid)
         4.3      7  top                 est_ready (clk)
        11.1     14  u_buf_l0_s1_even    u_buf_l0_s1_even.u_macro/addr_in[9] (clk)

The repair started from -65.8 ps on ``u_buf_l0_s1_even.u_macro/addr_in[9]``,
the freeze path from ``ready_q`` through the bank's hold multiplexer, and
ended at +3.0 ps after resizing three gates. The freeze path carries no
exception and closes with 11 ps at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - lanes
     - 2
     - 1
   * - cells without taps
     - 90,491
     - 60,905
   * - cell area (um2)
     - 12,295
     - 8,628
   * - core (um)
     - 312.8 x 240.6
     - 300.5 x 231.1
   * - setup WNS, TNS at SS
     - -248.6 ps, -154.6 ns (global placement)
     - +3.0 ps, 0
   * - hold WNS at FF, ideal clocks
     - -10.5 ps
     - -11.5 ps
   * - SLVT share
     - 7.0%
     - 13.7%

The floorplan check passes on this database: utilization at floorplan
52.89%, core 300.510 x 231.120 um (1.300), eight banks as R180 and MX pairs
on the north edge with the estimate macro between the layer groups, 265 of
265 pins in order on the south edge, eight chains of 1,219, 1,219, 1,219,
1,219, 1,219, 1,219, 1,218 (``clk``) and 912 (``hclk``) flops. The scan shift
check shifts all eight chains intact.

The sweep lane holds 41.6% of the standard-cell area (36,280 logic cells),
the Gram accumulator and the solver 18.9% each. Hold is repaired after the
clock tree, so the -11.5 ps with ideal clocks is not yet a finding.
