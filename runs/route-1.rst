route-1: clock tree and global route of the landed RTL, detailed route started
================================================================================

This run took the placement of commit 2be60d5 (the same RTL and flow as
place-3; later commits changed only the testbench, documents and checks)
through the clock tree, global route and into detailed routing with
``make final`` at 8 threads. Detailed routing did not finish before the
session ended, so there is no routed database, DRC count or GDS yet.

Clock tree
----------

The tree was built from the south-east pin with the M5 wire estimate and
BUFx12 LVT buffers. The macros' clock pins were set aside before the tree and
hung on the nearest leaf of their own clock after it. The post-tree hook read
the SDC again and repaired setup and hold at SS and FF.

.. code-block:: text

   [INFO RSZ-0032] Inserted 6622 hold buffers.
   worst slack max 1.84
   worst slack min 12.54

The project's target check (``scripts/check_targets.py``) read the tree's
database at SS: ``clk`` insertion 331.0 to 425.6 ps (mean 377.0 ps, skew
94.7 ps), ``hclk`` 163.1 to 170.3 ps, SLVT 12.57%. 38 of the 252 ``clk``
registers on port paths lie more than 30 ps from the mean, the worst
``u_ingress0.sample_data`` at +47.2 ps. That is a miss, listed in
``signoff/pending``.

Most hold buffers sit on scan links. The chains are stitched by location,
so consecutive flops often hang on different clock-gate branches whose
arrivals differ. Ordering each chain by clock-gate branch should remove most
of them.

Global route
------------

.. code-block:: text

   Total          7437966        664403            8.93%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 275 hold buffers.
   Design area 37628 um^2 54% utilization.
   worst slack max 2.73

There is no overflow. M2 and M3 carry 19% of their capacity, M4 to M7 under
8%. Setup is met at SS with 2.73 ps, and 70,596 cells are placed.

Detailed route
--------------

The first pass left 13,779 violations, nearly all on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0    682      0    111      0     28
   Metal Spacing       51      0    321      0    789      0     38
   Recheck             25      0   2880      0   1737      0    252
   Short                0      1   1344     53    278      9     25
   eolKeepOut           0      0   4338      0    400      0    118

The first pass took 35 minutes and 28 GB. The count is high for a
global route of 9% usage. It points to local crowding on M2 in the column
between the layer groups and in the south strip, where all standard cells
sit (see the placement picture of place-3), made worse by the 6,900 hold
buffers. The next run will look at the congestion map of that column before
routing again, and cut the hold buffers by chain order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
     - Result
   * - detailed placement
     - +30.4 ps
     - -11.5 ps (ideal clocks)
     - 61,528
     - met
   * - clock tree
     - +1.84 ps
     - +12.54 ps
     - 70,153
     - met, port-register arrival missed by 17.2 ps
   * - global route
     - +2.73 ps
     - repaired (275 buffers)
     - 70,596
     - no overflow
   * - detailed route
     - not reached
     - not reached
     - 
     - 13,779 violations after the first pass, stopped
