release-1.0: the release run on route-6
=======================================

Release 1.0 of Kromeriz-PNC is the final database of run route-6 (flow
commit 1b769c0, RTL 2be60d5), judged at commit 3fa89ba.

How it was made
---------------

- A clean clone of commit a9a5e55 with an empty build folder (a link to a
  new folder outside the checkout) ran ``make place`` and ``make final
  FLOW_THREADS=12``, alone on the machine. The ECO stage stopped the first
  ``make final`` (run eco-2).
- Commits 20cfc62 and 1b769c0 changed only the ECO stage's script. After
  each, the clone took the commit and ran ``make final`` again. The flow's
  stamps compare the content of every stage's inputs, so synthesis,
  floorplan, placement, the tree, global route and the routing stage were
  found up to date, and only the ECO stage, fill and the final stage ran.
  The build folder therefore holds what ``make final`` gives from empty at
  commit 1b769c0 and later, without a second run from empty to show it.
- Commit 9f63175 emptied the pending list. ``make signoff THREADS=14
  SIGNOFF_ARGS=--record`` found every flow stage up to date and passed every
  step (four-state reset, scan shift, floorplan, targets, sign-off, ready
  path). Commit 3fa89ba holds the ``runs/signoff.csv`` that this run wrote.
- ``make views`` and ``make views-check`` (run views-readback) started at
  commit 9f63175, with only the new ``runs/signoff.csv`` uncommitted, and
  passed. The clone took commit 3fa89ba while they ran (the file's content
  was the same), and with the checkout clean ran ``signoff run
  signoff/kromeriz_pnc.toml --release -j 12 --out build/signoff/release``
  beside them.

The release run
---------------

::

   SIGNOFF PASS kromeriz_pnc: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

It ran the release bars, with nothing pending. Its record check compared
the 21 main figures with ``runs/signoff.csv`` and found each equal to the
recorded value (``record: 23 of 23 items passed``), as expected for the
same database. It took about 23 minutes at 12 jobs, beside the views (mutants 1,173 s and the DRC
deck 1,255 s were the longest).

Against the README
------------------

Every figure of the README's targets table that sign-off measures was
compared with this run's report: setup +22.6 ps at SS, hold +2.7 ps at FF,
+16.9 ps at SS and +11.0 ps at TT, shift setup +611.3 ps, clock skew
61.1 ps, port-register skew 13.4 ps, clock slew 30.5 ps, slew 295.3 ps,
6,336 sweep cycles with one lane, 75.6% sweep rate at 75.6% ready share,
die area 70,764.2 um2, 65,711 placed cells, IR drop 1.15%, power
84.9 mW, coverage 98.1% and 96.8%, mutants 29 of 30 and 17 of 20, and no
register of the netlist differing from the RTL. All agree. The SLVT share,
the scan chains, the floorplan's 52.89% and the ready-path figures come
from the project's own checks in ``make signoff`` on the same database.

What the release does not cover
-------------------------------

- Sign-off's DRC deck ran on 149 of the die's 744 windows, and the kit has
  no LVS deck (LVS traced metal and vias to the cells' pins). The SRAM
  macros are black boxes with their LEF pins and typical timing views only.
- RTL against netlist: 23 of 29,600 compare points rest on random cycles,
  and the comparison holds ``scan_en`` and ``test_mode`` low.
- Hold at FF is met by 2.7 ps. The ECO stage can repair a miss but cannot
  yet route one (runs eco-1, eco-2).
- Two of the specification's own clock-tree targets are missed (skew within
  a clock-gate branch, and the earliest macro by 1.8 ps at SS); neither is
  a sign-off bar (run route-6).
- No top has routed to the block's pins or run DRC on the abutment.
