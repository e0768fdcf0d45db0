place-3: the landed RTL through placement, as CI runs it
========================================================

This is ``.ci/run`` on a clean clone of commit 2be60d5, which holds the
lane's third tap set and the shared carry-save tree. All nine CI steps passed
in 38 min 55 s: lock, model tests, vector regeneration, sign-off's lock,
design, bench, coverage and mutants (371 s), the four-state check, the flow
through placement with its checks (1,720 s), the early sign-off on the placed
database, the floorplan check and the scan shift.

.. image:: place-3.png

.. code-block:: text

   cells 61528 (flops 9550), area 8718.9 um2, taps 8908, macros 9
   vt share: SLVT 13.7%, LVT 21.0%, RVT 65.3%
   utilization 52.83% (cells, taps and macros over the core)
   setup wns 30.4 ps, tns 0.0 ps (slow corner)
   hold wns -11.5 ps (fast corner, ideal clocks)

    slack ps levels  unit              endpoint (from)
        30.4     10  u_buf_l0_s1_even  u_buf_l0_s1_even.u_macro/addr_in[2] (u_reset_sync.sync_q$_DFF_P_/CLK)
        37.0      7  u_slot_ctrl       u_slot_ctrl.class_event_q[0]$_SDFF_PP0_/D (fft0_symbol[1])
        37.5      8  u_ingress0        u_ingress0.count[11]$_SDFFE_PP0P_/D (fft0_valid)

The worst path is now the freeze path from the core reset through a bank's
hold multiplexer to the macro's address pins, with 30.4 ps to spare. The
floorplan check passes with 52.88% at floorplan and a core of
300.834 x 231.390 um (1.300). The scan shift traces and shifts seven chains
of 1,233 flops on ``clk`` and one of 912 on ``hclk``, 9,543 flops in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - cells without taps
     - 60,905
     - 61,528
   * - cell area (um2)
     - 8,628
     - 8,719
   * - setup WNS at SS
     - +3.0 ps
     - +30.4 ps
   * - longest chain
     - 1,219
     - 1,233

The 96 flops of the third tap set and the slightly larger core account for
the growth. Hold is repaired after the clock tree.
