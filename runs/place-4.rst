place-4: spread placement and the tree-stage trials
===================================================

Flow of commit 94999f0 and its trial variants, run stage by stage with
ORFS's own targets on the synthesis and floorplan of route-3 (RTL commit
2be60d5), 4 threads. The trials were judged at the tree stage and at global
route against route-4, which is the committed flow of 9632516 on the same
netlist and placement as route-3.

Causes
------

Run route-3 left three tree-related misses, and the databases of route-3
showed where they came from:

- The eight bank clock gates stood at y = 137 to 143 um, half-way up the
  macro channels, and the tree builder placed level-3 buffers of their
  branches along the channels. The leaf of
  ``u_buf_l1_s1_even.request_wdata[22]`` was driven from (219.8, 130.9) um,
  77 um north of its registers at y = 54 to 63 um. Such leaves gave the
  clock slew at TT (118 ps in route-2) and the FF hold miss at the macros'
  write data, which global routing's estimate did not see.
- Each macro clock pin hung on the register leaf nearest to it, so the
  macros were clocked 0 to 74 ps after the register mean at SS, and their
  50 ps input hold time was met with hold buffers on every request path.
- Scan links between leaves captured later than they launched whenever the
  order of the chain went that way: 3,090 of the sink pins behind route-3's
  6,334 tree-stage hold buffers were SI pins.

The placement left the south-west and south-east of the south strip empty at
a target density of 0.47, and the routing demand peaked in the centre
column (``route-4-congestion.png``).

Fixes and trials
----------------

``place-4`` (trial T1) ran placement at a density of 0.38, moved leaf
drivers to their sinks, gave each macro its own buffer fed one level above
the nearest register leaf, reordered the chains by clock arrival after the
tree, and repaired hold a second time with ``test_mode`` high after the tree
and after global routing. T2 repeated T1's tree stage without the reorder,
T3 fed the macro buffers two levels above the leaf, and T4 cut every leaf
to a span of 40 um with a driver per part.

.. list-table:: Tree stage, placement estimate
   :header-rows: 1

   * - Run
     - Change
     - Hold endpoints
     - Hold buffers
     - WNS (ps)
   * - route-4
     - committed flow, placement 0.47
     - 2,969
     - 4,598
     - -0.84
   * - T2
     - placement 0.38, leaf moves, macro buffers
     - 3,110
     - 4,464
     - +1.36
   * - T1
     - T2 and the chain reorder
     - 953
     - 2,283
     - +7.19
   * - T3
     - T1 and macros fed two levels up
     - 908
     - 1,693
     - +7.19
   * - T4
     - T3 and leaves cut to 40 um, tree legalized before repair
     - 902
     - 1,573
     - +1.98

On T1's tree the SI pins behind hold buffers fell from 2,580 (T2) to 265.
The chains' links grew from 39,315 um to 42,190 um in all.

.. list-table:: Clock arrival at SS, placement estimate (``make clock-groups``)
   :header-rows: 1

   * - Group
     - route-3 tree
     - T1
     - T3
   * - ``clk`` register leaves, skew
     - 70.6 ps
     - 28.6 ps
     - 31.9 ps
   * - port registers, farthest from the mean
     - +53.1 ps
     - +18.1 ps
     - +17.7 ps
   * - macros, from the register mean
     - +0.5 to +73.7 ps
     - -1.7 to +17.5 ps
     - -36.5 to -15.3 ps

The worst clock slew at a register at SS on T3's tree was 124.6 ps
(``u_config_cdc.u_valid_sync.meta_q``, one register 122 um from the ten
others of its leaf, and bank registers spread 86 um along a channel). With
the leaves cut to 40 um it was 46.8 ps, and no register clock pin was over
60 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - Hold, flow mode (ps)
     - Overflow
     - Wire (um)
     - Hold buffers at global route
   * - route-4
     - +1.68
     - at the 15 ps margin
     - 0
     - 490,793
     - 462
   * - place-4 (T1)
     - +0.15
     - +15.02
     - 0
     - 539,669
     - 183

The detailed-placement wire length rose from 310,929 um to 351,867 um with
the lower density. The congestion picture of T1 (``place-4-congestion.png``)
has no peak in the centre column; the busiest band is the row of bank
registers under the macros.

Misses seen in the trials
-------------------------

- The shift-mode pass at global route could not repair
  ``u_config_cdc.config_start0[39]/SI`` (-38.24 ps, ``RSZ-0064``). With
  ``test_mode`` high the scan ports carry their 2 ns shift budget against the
  889 ps clock, so their setup fails in that analysis and the repair held
  back. Both shift-mode passes now allow setup misses; T4 then repaired its
  one endpoint with 5 buffers.
- T4's first run ended its tree stage with -7.25 ps of hold at
  ``u_buf_l0_s0_odd.read_addr[7]/SI``: a new leaf driver was legalized away
  from where the repair had timed it. The tree buffers are now legalized
  before the repair, and the rerun ended at +8.37 ps (FF, flow mode,
  placement estimate).

Pictures: ``place-4.png`` (T1 placement) and ``place-4-congestion.png``
(T1 at global route), against ``route-4-congestion.png``.
