place-1: first placement of the full design
===========================================

The first full synthesis (two lanes) gave 84,172 cells and 10,617 flops, with
10,551 um2 of standard cells and 38,349 um2 including the nine macros. The
floorplan script sized the core from the scan-replaced netlist at
312.768 x 240.570 um, 52.68% as sign-off counts it. Eight chains were
stitched after global placement: seven on ``clk`` with 1,430, 1,430, 1,430,
1,430, 1,430, 1,430 and 1,424 flops, and one on ``hclk`` with 903.

Global placement at SS gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, flops
     - 90,491, 10,914
   * - cell area
     - 12,295 um2
   * - utilization
     - 53.45%
   * - Vt share
     - SLVT 7.0%, LVT 27%, RVT 66%
   * - setup WNS, TNS
     - -248.6 ps, -154.6 ns
   * - hold WNS
     - -10.5 ps

About twenty endpoints fail in the Gram accumulator's chunk search, from
``u_gram.scan_layer`` to ``found_start``, ``found_layer`` and ``found_chunk``.
The path has 23 cell levels and arrives at 1,084 ps against 839 ps required.
It runs through the estimate loader's per-half configuration multiplexer, so
the search has to be pipelined in the RTL.

The other failing group was ``rst_n`` to ``u_ingress*.count`` and
``fft1_ready``, down to -121 ps. It exists only in the flow's own mode, where
``test_mode`` was left free and the reset synchronizer's test bypass was
live. The flow's mode now holds ``test_mode`` low, since the bypass is timed in
the shift mode of sign-off.

Two faults of the first SDC were found on the way and fixed before these
figures: ``scan_en`` and ``test_mode`` ran into the crossing bound, and the
``hclk`` chain's scan ports were timed on ``clk``.

Not done in this run: placement timing repair, the placed-design checks,
the placement picture and the detailed placement database, which the run was
stopped before writing.
