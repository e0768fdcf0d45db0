Kromeriz-PNC integration notes
==============================

Kromeriz-PNC is delivered as one flat hard macro, ``kromeriz_pnc``, of
302.994 x 233.550 um. The modem top places two copies, one per 400 MHz
carrier. This note gives what the top needs beyond the interface manual: the
placement of the copies, the supplies, the clocks and resets, the test ports,
the views and the items still open.

The delivered database is the final database of run route-13, built by
``make signoff`` at commit cc3d59a from a clean checkout with an empty
build folder and signed off by that run and by the release run. The figures
below are route-13's: from ``make views`` and ``make views-check`` unless
another source is named, and otherwise from its sign-off run or from
``make signoff``'s own checks.

Instances
---------

Each carrier has its own copy, with its own FFT, channel estimator, demapper
and AHB-Lite slave select. The copies share no signal. Both may take ``clk``
and ``hclk`` from the same trees of the top, since each copy's registers are
balanced against its own neighbours (section Clocks).

A copy is placed with its south edge facing its FFT, estimator and demapper.
It may be placed as drawn (R0) or mirrored about its vertical axis (MY). A
mirrored copy keeps its pins on the south edge, in the reverse order. No
other orientation keeps the pins towards the neighbours.

Pins and abutment
-----------------

All 265 signal pins are on the south edge on M5, each 0.024 um wide and
0.192 um deep, at a pitch of 1.104 um. They run from west to east in the
order of the pin order file, grouped by interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Pin centres, R0 (um from the west edge)
   * - FFT ingress, layer 0
     - ``fft0_valid``, ``fft0_ready``, ``fft0_first``, ``fft0_symbol``, ``fft0_re``, ``fft0_im``
     - 31
     - 5.004 to 38.124
   * - FFT ingress, layer 1
     - ``fft1_*``, as layer 0
     - 31
     - 39.228 to 72.348
   * - estimate load
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_data``
     - 67
     - 73.452 to 146.316
   * - demapper
     - ``dm_valid``, ``dm_ready``, ``dm_first``, ``dm_last``, ``dm_data``
     - 28
     - 147.420 to 177.228
   * - AHB-Lite slave
     - ``hsel`` to ``hresp``
     - 86
     - 178.332 to 272.172
   * - clocks, resets and test
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 22
     - 273.276 to 296.460

Within a bus the least significant bit is westmost. The top routes to the
pins from the south on M5, since the abstract obstructs M1 to M9 over the
whole outline. Each pin has a notch in the M5 obstruction 0.12 um wide and
0.24 um deep, which is the pin widened by one M5 pitch on each side and
deepened by one pitch. A neighbour that abuts the south edge must leave these
wires their tracks. The top can route nothing over the block.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on M9, 14 straps each, 1.6 um wide, running
north to south from 1.071 to 232.479 um at a pitch of 21.6 um. The first
``VSS`` strap starts at x = 5.28 um and each ``VDD`` strap lies 2 um east of
a ``VSS`` strap. The top joins every strap from its own grid.

The modem's static IR drop budget is 2% of the supply per rail, counted from
the supply to the cells. The drops of the two levels add. The block's own
drop, fed at its M9 pins, is 1.01% (6.38 mV at SS) on ``VSS`` and 0.93%
(5.86 mV) on ``VDD``, at 85.2 mW with the bench workload, of which 54.2 mW is
drawn by the macros (route-13 sign-off). The top's grid must therefore keep
the drop at the block's M9 pins within the remaining 0.99%, about 6.2 mV,
with both copies drawing their power.

Clocks
------

``clk`` (1.125 GHz, 889 ps) and ``hclk`` (400 MHz, 2.5 ns) are asynchronous to
each other. Each clock tree of the block starts at its pin in the south-east
corner. The port budgets of the specification (section Port budgets) count
from the mean clock arrival at the block's registers. To balance, the top
delivers the clock to the block's pin earlier than to the neighbours'
registers by the block's insertion delay.

.. list-table:: Clock insertion delay from the block's pin, func mode (route-13)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Earliest to latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 8,661
     - 362.6
     - 316.5 to 405.2
     - 88.7
   * - ``clk``
     - FF
     - 8,661
     - 233.3
     - 203.8 to 259.3
     - 55.5
   * - ``hclk``
     - SS
     - 930
     - 179.6
     - 165.2 to 197.6
     - 32.4
   * - ``hclk``
     - FF
     - 930
     - 111.8
     - 99.6 to 128.5
     - 28.9

Skew is the spread between the earliest and the latest register. The port
registers of ``clk`` lie within 12.4 ps of the mean at SS, against the
44.45 ps that sign-off allows (route-13 sign-off). No views are written
for TT.

The hand-off constraints take the late and early arrival of the register
nearest the mean, which with the derates of the specification are 388.9 and
336.3 ps for ``clk`` at SS, 249.4 and 217.2 ps at FF, 193.3 and 165.9 ps for
``hclk`` at SS and 119.9 and 103.6 ps at FF.

The shift constraints leave ``scan_en`` free, so every clock gate passes the
clock in shift mode as well, and both clocks have the same insertion delays
in the two modes, over the same 8,661 and 930 registers.

Resets
------

Each domain has its own reset, and a reset of one domain leaves the other
running with its registers unchanged.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Timing at the pin
     - What it does alone
   * - ``rst_n``, active low
     - core (``clk``)
     - asynchronous, bounded to one core period from the pin to the first
       synchronizer flop; in shift mode, through the test bypass to every
       core flop that it clears, bounded to 8 ns like the other ports
     - Passes two ``clk`` flops, so ``clk`` must run for at least three
       cycles to enter and to leave reset. It holds ``fft0_ready``,
       ``fft1_ready``, ``est_ready`` and ``dm_valid`` low, empties both
       slots, drops both estimate halves and clears the status counters.
       After the release the core fetches the configuration again, and the
       fabric resends its holding registers unchanged.
   * - ``hresetn``, active low
     - fabric (``hclk``)
     - asserted at any time and held low for at least three ``hclk`` edges,
       released on an ``hclk`` edge as an AHB-Lite input with its budget
     - Takes effect through two ``hclk`` flops, at the second edge after it
       falls. Its release acts at once, and the first transfer after it is
       served. Resets the AHB registers to the values of the interface
       manual. The core keeps its configuration and goes on processing, and
       nothing is resent until the next commit, so a core reset before that
       commit leaves the core without a configuration.

A commit cut by a reset of either side completes or is repeated, and the core
never takes a mix of two configurations. In ``test_mode`` both reset
synchronizers are bypassed and the tester drives both resets directly.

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

``test_mode`` and ``scan_en`` must be tied low in the application. For test,
``test_mode`` is held high for the whole test. It opens the AND gates on the
scan ports and bypasses both reset synchronizers. ``scan_en`` high shifts
every chain and opens every clock gate through its test enable. Both clocks
run at 10 ns in shift mode, and every port, the scan ports included, has a
budget of 2 ns.

.. list-table:: Scan chains (route-13, ``make scan-shift``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Data at ``scan_out``
   * - 0 to 5
     - ``clk``
     - 1,237 each
     - inverted
   * - 6
     - ``clk``
     - 1,235
     - inverted
   * - 7
     - ``hclk``
     - 925
     - inverted

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The 9,582 scan flops are
every flop but the synchronizers. ASAP7 scan flops have only an inverted
output, so a chain inverts when it holds an odd number of inversions. Every
chain of route-13 holds an odd number, so each inverts: the test program
compares ``scan_out`` with the complement of what was shifted in. The
polarity changes with the chain lengths, and the test program must take it
from the run that the views come from.

Views
-----

``make views`` writes the views from the final database into
``build/views/``, and ``make views-check`` reads every one of them back. Only
the SS and FF corners are written.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``kromeriz_pnc.gds``
     - the final GDS
   * - abstract
     - ``kromeriz_pnc.lef``
     - outline, pins, supply straps, obstructions with the pin notches
   * - netlist
     - ``kromeriz_pnc.v``
     - without taps and fillers
   * - timing models
     - ``kromeriz_pnc_ss.lib``, ``kromeriz_pnc_ff.lib``
     - func mode, one corner each
   * - parasitics
     - ``kromeriz_pnc_ss.spef``, ``kromeriz_pnc_ff.spef``
     - extracted from the final database
   * - constraints
     - ``kromeriz_pnc_func_ss.sdc``, ``kromeriz_pnc_func_ff.sdc``,
       ``kromeriz_pnc_shift_ss.sdc``, ``kromeriz_pnc_shift_ff.sdc``
     - clocks, port budgets and insertion delays as numbers, one file for
       each mode and corner
   * - pin order
     - ``pin_order.cfg``
     - the pin order of the floorplan

Each timing model is written in a session that loads only its own corner,
because with both corners loaded the fast model takes the slow
clock-to-output. It is written from the func constraints without driving
cells, because ``write_timing_model`` adds the driver's delay to every arc.
The models hold the func mode only, so ``scan_en`` and ``test_mode`` are
constant in them and the scan ports carry no arc. Shift-mode timing at the
top needs the netlist with its parasitics and the shift constraints.

``write_timing_model`` times the block without its derates, and it writes
one clock-to-output arc from the latest arrival, which hold at an output
reads as well. Its unfitted models gave the ports more slack than the block's own
timing on its database (run views-fit): on route-13 the fit moved the setup
arcs of 229 ports and the hold arcs of 228, at SS by up to 337.0 ps at
``rst_n`` for setup and 601.1 ps at ``hrdata[6]`` for hold, and at FF by up
to 221.7 ps and 313.4 ps (``hrdata[7]``). Each model is therefore
fitted at a small top with the func constraints. The arcs of every port move
by what the port's worst slack through the unfitted model exceeds the
database's, plus 0.05 ps, and a clocked output gets a second, earlier arc
for hold. Because OpenSTA gives two arcs of the same pins and type one
model, and disables an arc without a condition beside one with a condition,
the two arcs carry the conditions ``hclk | !hclk`` and ``!hclk | hclk``
(``clk`` for the core outputs), which always hold.

The fitted arcs carry the block's derates, so the top must not derate the
model again:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_lib_cells kromeriz_pnc_ss/kromeriz_pnc]
   set_timing_derate -cell_delay -late 1.0 [get_lib_cells kromeriz_pnc_ss/kromeriz_pnc]

Timed so, no port has more setup or hold slack through a model than on the
database, and none has more than 0.06 ps less (route-13, ``make
views-check``). The fit holds for the budgets,
loads and driving cells of the hand-off constraints. A top that drives or
loads the ports otherwise, or that needs every path rather than the worst of
each port, should time the ports with the netlist and the parasitics, which
agree with the database within 0.1 ps in both modes.

The hand-off constraints need no file beside them. Each input delay is the
budget plus the insertion delay of the register nearest the mean, and each
output delay the budget less it, so the clocks must be propagated through
the block's tree. The kit has one set of extraction rules, so both
parasitics files hold the same values.

A maximum delay set with ``-ignore_clock_latency`` takes an output delay at
its budget alone, without the insertion delay that the output delays here
subtract. The bound on ``rst_n`` and the bounds between ``clk`` and ``hclk``
are of this kind, so each is followed by a bound on the same paths to the
outputs of each clock, less that clock's insertion delay. In shift mode
``rst_n`` reaches the core outputs through the reset bypass, and without
these bounds its paths would have more slack than on the block's database by
the late insertion delay of ``clk`` (388.9 ps at SS).

Open items
----------

The block is signed off on route-13 (``SIGNOFF PASS`` of ``make signoff``
and of the release run). Setup and hold are met in both modes at SS, TT
and FF: hold at FF by 14.9 ps, inside the block, and the port paths
keep at least 16.1 ps of hold at FF (``make views-check``). These
items are open:

* Two of the specification's clock-tree targets are missed (section Clock
  skew of the specification, ``make clock-groups`` on route-13): the skew of
  all ``clk`` registers is 91.7 ps at SS and 57.8 ps at FF, against 80 and
  50 ps, and the skew within a clock-gate branch is over 10 ps at FF on 13
  of 14 branches, up to 53.4 ps. The register leaves, port registers,
  macros and ``hclk`` registers meet their targets. Sign-off's clock checks
  pass, and the port registers lie within 13.2 ps of the register mean.
* Equivalence of the RTL and the netlist is proved with ``scan_en`` and
  ``test_mode`` low only, and ``scan_out`` is not compared. 24 of 29,762
  compare points rest on 20,000 random cycles rather than on a proof
  (route-13 sign-off).
* Sign-off's DRC deck ran on 149 of the die's 744 windows, and the kit has
  no LVS deck: LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device. The macros are black boxes with no layout.
* The macros' timing views are typical only, so paths that touch them are
  estimates at SS and FF, and their power is what their Liberty states.
* No top has yet routed to the notched pins of the abstract, and no DRC has
  been run on the abutment at the south edge.
