release-1.1: the release run on route-11
========================================

Release 1.1 of Kromeriz-PNC is the final database of run route-11 (flow
commit 2f8dfd5, RTL 2be60d5), judged at commit 709664d. It differs from
release 1.0 (route-6) by the ECO stage's hold repair: 246 cells added and
858 nets routed again, every other net's wiring as the router left it.
Hold at FF rises from +2.7 to +6.4 ps.

How it was made
---------------

- A clean clone of commit 2f8dfd5 with an empty build folder (a link to a
  new folder outside the checkout) ran ``make grt FLOW_THREADS=3``; the
  clone then took commit 709664d, which adds only ``runs/signoff.csv``
  written by run route-10, and ran ``make signoff FLOW_THREADS=12
  THREADS=14``: every stage from detailed routing to the final stage, the
  project's own checks and the whole sign-off run with its record check,
  all passed (run route-11).
- The final database and netlist are equal byte for byte to route-10's, on
  which ``make views`` and ``make views-check`` passed (run route-10,
  section Views).
- With the checkout clean at 709664d, ``signoff run
  signoff/kromeriz_pnc.toml --release -j 14 --out build/signoff/release``
  ran alone on the machine.

The release run
---------------

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS kromeriz_pnc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

It ran the release bars, with nothing pending, in about 12 minutes
(the DRC deck, 723 s, was the longest). Its record check found each of the
21 main figures equal to route-10's ``runs/signoff.csv``: setup +22.1 ps at
SS, hold +6.4 ps at FF, standard-cell area 9,292.6 um2, wire length
427,083 um, power 84.9 mW, 6,336 sweep cycles with one lane and a sweep
rate gap of 0 points. The other figures of the README's targets table are
those of route-10's sign-off run on the same database.

What the release does not cover
-------------------------------

- Sign-off's DRC deck ran on 149 of the die's 744 windows, and the kit has
  no LVS deck (LVS traced metal and vias to the cells' pins). The SRAM
  macros are black boxes with their LEF pins and typical timing views only.
- RTL against netlist: 23 of 29,600 compare points rest on random cycles,
  and the comparison holds ``scan_en`` and ``test_mode`` low.
- Hold at FF is met by 6.4 ps, short of the ECO stage's 10 ps aim. Two
  ends, ``u_buf_l0_s0_odd.u_macro/wd_in[3]`` and ``u_ingress0.sample_valid``,
  are counted repaired by the hold repair and get no buffer in either pass.
  Inside the repair, a net whose pins it did not change is timed with new
  parasitics 6.8 fF heavier than extracted. Taking the global route as the
  source of estimates does not change this, and the cause was not found
  (run eco-5). On the FFT inputs, hold at FF is 6.7 ps in func mode and
  4.4 ps in shift mode (run route-10, section Views).
- The ECO stage's router does not judge corner spacing between the nets it
  routes and the wiring it holds. The stage's own check with the router's
  checker after each round covers it: 62 such markers after the first round
  of route-10, none after the fourth. Each check takes about 4 min, and the
  whole stage about 75 min with a peak near 31 GB when it repairs (routes 10
  and 11). 19 markers of that checker on routed nets stay, all within 30 nm
  of the edge of one of its tiles. Sign-off's routing check, which leaves
  out such markers, passed (runs eco-5, route-10).
- Two of the specification's own clock-tree targets are missed: skew
  within a clock-gate branch, 37.4 ps at FF against 10 ps on 10 of 14
  branches, and the earliest macro, 2.0 ps earlier than its target at SS
  (``make clock-groups`` on this database, which routed one leaf clock net,
  ``clknet_leaf_551_clk_regs``, again; route-6: 37.3 and 1.8 ps). Neither is
  a sign-off bar. The branch spread costs hold buffers on the scan links:
  490 of the database's 1,819 hold buffers reach an SI pin (specification,
  section Clock skew).
- No top has routed to the block's pins or run DRC on the abutment.
