route-4: the committed flow of 9632516, stopped in detailed routing
====================================================================

Route-4 is the baseline of the closure work: the flow as committed at
9632516 (route-2's tree hooks, chains by clock-gate branch, placement
density 0.47), on route-3's synthesis and placement (RTL commit 2be60d5),
run from the tree stage at 8 threads. It was stopped in the router's second
pass to free the memory for route-5, so it has no GDS and no sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree
     - 2,969 hold endpoints, 4,598 hold buffers, WNS -0.84 ps, hold +11.49 ps
       (placement estimate)
   * - global route
     - no overflow, 490,793 um of wire, WNS +1.68 ps at SS, hold at the
       15 ps margin, 462 more hold buffers
   * - detailed route, pass 1
     - 13,524 violations after 44 min 46 s, 29.1 GB peak
   * - detailed route, pass 2
     - 1,294 violations after about 36 min more; stopped in pass 3

The router's first pass met the same crowding as route-1 (13,779) and
route-3 (13,757), nearly all of it in the centre column, where the
congestion picture of its global route peaks (``route-4-congestion.png``).
At 8 threads the first two passes took 81 minutes, where route-3 had
finished all its passes in 57 minutes at 12.

The figures before the tree and at global route are the "before" column of
run place-4 and route-5. Nothing of this run was judged by sign-off.
