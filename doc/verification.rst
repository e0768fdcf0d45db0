Kromeriz-PNC verification
=========================

The block is verified against a bit-exact Python reference model and by a
self-checking top-level testbench that was written from the specification
and the interface manual, not from the RTL. Sign-off runs the testbench on
the RTL and on the netlists, measures coverage and draws mutants.

Reference model
---------------

``model/pnc_model.py`` fixes every word length of the specification's
arithmetic. Its tests (``make model``) check rounding and saturation at their
edges, the Gram accumulation against an independent computation, the solver
against a floating-point solve on 200 random systems (within one LSB), the
pivot limit at 4095 and 4096, and the sweep. A synthetic case applies a known
three-tap phase-noise ICI to 16-QAM and QPSK symbols through random channels.
The fitted taps land within 0.01 of the true ones, and the error power
against the ICI-free symbol improves by about 23 dB, against a required
15 dB. ``model/gen_cases.py`` writes the testbench vectors into
``tests/cases/``, and a test checks that they regenerate byte for byte.

Testbench runs
--------------

Every run checks that each expected output subcarrier arrives exactly once,
in order and bit-exact, that ``dm_first`` and ``dm_last`` frame every symbol,
and that an output holds while it is not accepted.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it does
     - Review items
   * - ``workload``
     - back-to-back symbols at full FFT rate, demapper always ready. Prints
       ``FIGURE sweep_cycles`` and ``FIGURE lanes``, and is the activity run
       for power.
     - DR-5, tap switch between sweeps
   * - ``backpressure``
     - four symbols back to back while the demapper withholds ready on a
       random quarter of cycles, seed 1. Prints the ready share and the
       sweep rate.
     - DR-3
   * - ``core_reset``
     - core reset mid-sweep with ready withheld, reset asserted between
       edges with valid inputs held, a commit written during the reset at
       four ``hclk`` phases, a transfer in the first cycle after the reset
     - DR-1, DR-7, R2-2
   * - ``fabric_reset``
     - ``hresetn`` alone in mid-traffic, an AHB write in the first cycle after
       it rises
     - DR-2
   * - ``registers``
     - reset values, access types, write-1-to-clear, unmapped addresses,
       commit while busy
     - 
   * - ``estimates``
     - load switching, a short load, an over-long load, a core reset in the
       middle of a load, the first complete load after a reset, a load held
       off while both halves are in use
     - DR-8, R2-3, R2-4, R2-5
   * - ``identity``
     - zero chunks, a singular Gram matrix, a zero diagonal, no estimate,
       chunk starts out of range, every chunk out of range
     - DR-9
   * - ``saturation``
     - outputs saturated to 12 bits and ``STATUS.SATURATION``
     - 
   * - ``late_ready``
     - a demapper that raises ready only after it sees ``dm_valid``, and two
       stops with both slots filling behind them
     - DR-10
   * - ``slot_release``
     - the FFT waits for a free slot while ready is withheld over the last
       beats of a sweep, with 3 and 9 beats held
     - DR-4
   * - ``realign``
     - layer skew, a core reset with the layers at different symbols, a
       layer that skips a symbol, an FFT framing error, stray subcarriers on
       one layer, a newer symbol starting at the other layer's held or moving
       last subcarrier
     - R2-1
   * - ``stress``
     - full-scale random samples and estimate words
     - 
   * - ``realign_no_first``, ``realign_extra_first``, ``realign_cut_short``
     - a framing error in symbol 2 of one layer while the FFT moves both
       layers together (section Error bursts on one layer)
     - 
   * - ``lost_symbols``
     - four symbols lost on one layer while each layer moves on its own
       within one symbol of the other
     - 
   * - ``reset_commit``
     - ``hresetn`` falling 100 ps before and after the edge at which a held
       commit starts (section Fabric reset at a held commit)
     - 
   * - ``realign_split``
     - two starts in one cycle at different slots: layer 1 realigns one slot
       while layer 0 joins the other, and layer 1 joins a repeated symbol of
       layer 0 with equal numbers
     - 
   * - ``flush_half``
     - a lost-symbol burst on layer 1 and then on layer 0, with no reset
       between them, whose dropped slots are bound to the second estimate
       half and then to the first; after each burst two loads, which are
       taken only when both halves are free, and a symbol
     - 

The macro models in ``sim/`` give a changing value on a disabled read, so no
run can pass by relying on a macro holding its output.

Sign-off allows twelve runs, so several tests share a run as a
comma-separated ``+test`` list:

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - Simulated time
   * - ``+test=workload``
     - 50 us
   * - ``+test=backpressure +seed=1``
     - 35 us
   * - ``+test=core_reset``
     - 110 us
   * - ``+test=fabric_reset,reset_commit``
     - 140 us
   * - ``+test=registers,realign_no_first``
     - 298 us
   * - ``+test=estimates``
     - 93 us
   * - ``+test=identity,realign_cut_short``
     - 346 us
   * - ``+test=saturation,realign_extra_first``
     - 302 us
   * - ``+test=saturated_read,lost_symbols,flush_half``
     - 366 us
   * - ``+test=late_ready,slot_release``
     - 188 us
   * - ``+test=realign,realign_split``
     - 236 us
   * - ``+test=stress +seed=2``
     - 28 us

The bench simulates about 70 us a second in sign-off's build, so the longest
run takes about 5 s against sign-off's 20 s. The twelve runs simulate 2,192
us together. In the CI rehearsal of commit 0fd596e, which added
``flush_half``, they took 38.7 s in all, under the 40 s beyond which
sign-off notes that gatesim and mutants run slowly, and in the rehearsal of
commit 12f3295, whose changes after it are documents only, 41 s, with that
note. Two runs of ``make bench`` on 0fd596e, at a time when the host ran
slower, took 41 s and 50 s and drew the note too. The bench sits at that
bound, and a further test needs a shorter one elsewhere. The simulated times in the table are those of
the runs on this commit's RTL.

Sweep rate under backpressure
-----------------------------

The run ``backpressure`` (plusargs ``+test=backpressure +seed=1``) measures
the figures of the sweep-rate goal. It sends the four symbols of the nominal
case, each with its own estimate load. The demapper lowers ``dm_ready`` in a
cycle with a probability of 0.25, drawn from the bench's own generator, which
the seed starts. The FFT inputs pause on 8% of cycles and the estimate input
on 20%, and the ingress still stays well ahead of the sweep, so each symbol's
taps are ready before the symbol ahead of it has left.

The bench measures one window, from the first beat of the first symbol to the
last beat of the last symbol. The ready share is the fraction of the window's
cycles in which the registered ready is high, and the sweep rate is the number
of beats divided by the window's cycles. Both are printed in percent with one
decimal, and sign-off takes them as ``bench_ready_share_pct`` and
``bench_sweep_rate_pct``. Inside the window, every cycle with the registered
ready high must move a beat, both within a symbol and at the boundary between
two symbols. All four symbols must fall in the window. The run fails
otherwise, in addition to the checks that every run makes, so a passing run
has a sweep rate equal to its ready share.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``backpressure``, seed 1
     - ``stress``, seed 2
   * - symbols in the window
     - 4
     - 3
   * - window
     - 33,543 cycles
     - 25,422 cycles
   * - beats, and cycles with the registered ready high
     - 25,344
     - 19,008
   * - ready share
     - 75.6%
     - 74.8%
   * - sweep rate
     - 75.6%
     - 74.8%
   * - whole run
     - 38,815 cycles
     - 31,810 cycles

The run ``stress`` makes the same measurement on the stress case, with up to
1,500 subcarriers of skew between the layers. Sign-off takes the goal's
figures from ``backpressure``, the first run in the list that prints them,
and keeps the range over both runs as ``bench_min_`` and ``bench_max_``
figures. The goal ``sweep_rate_gap_pct`` therefore comes to 0.0 points
against bounds of -1 and +1.

The two bubble checks were seen to fail on copies of the project that
``tests/bad/sweep_bubble.py`` writes, each run with ``--only design,bench``
inside the copy. With ``boundary``, the sweep waits for the tail of each
symbol before it starts the next, which leaves two idle steps between
symbols. ``backpressure`` then failed with ``output symbol 1 started 2 ready
cycles after the last beat of the one before, 6176 cycles after the FFT's
latest symbol was written``, and ``stress`` in the same way, while the other
ten runs passed. The earlier measurement, which timed each symbol on its own,
passed this copy with 76% for both figures. With ``beat``, the output hides a
beat for one cycle after some transfers and holds the pipeline, so no data is
lost. ``backpressure`` then failed with ``output symbol 0 beat 67: ready cycle
without a beat``, ``stress`` in the same way and ``workload`` on the length of
a symbol.

Error bursts on one layer
-------------------------

The interface manual, section FFT ingress, requires that the block keeps
taking data after framing errors or lost symbols on either layer, from every
FFT that keeps the layers within one symbol, and that every symbol that both
layers then deliver complete comes out, except at most the first two. Four
tests hold the block to this rule. Each scenario starts from its own resets,
commits the nominal configuration and sends one complete estimate load. Symbol
m of the scenario then carries the data of nominal symbol m mod 4 and the
number m modulo 16. Every scenario runs with the error on layer 1 and then on
layer 0, each with the demapper always ready and ready on a random 70% of
cycles.

In ``realign_no_first``, ``realign_extra_first`` and ``realign_cut_short`` the
FFT moves both layers together. It offers subcarrier i of both layers in one
cycle, and only in a cycle in which ``fft0_ready`` and ``fft1_ready`` are both
high, so each pair transfers on one edge. Symbols 0 to 10 are sent, all of
them clean except symbol 2 of one layer:

.. list-table::
   :header-rows: 1

   * - Test
     - Symbol 2 of the broken layer
   * - ``realign_no_first``
     - subcarrier 0 comes without ``fftN_first``
   * - ``realign_extra_first``
     - a second ``fftN_first`` comes with subcarrier 1,200
   * - ``realign_cut_short``
     - the layer stops after 2,000 subcarriers and is idle while the other
       layer ends the symbol

In ``lost_symbols`` each layer moves on its own and pauses on a random 10% of
cycles, but a layer never offers a subcarrier more than 3,168 beats ahead of
the one that the other layer offers next. Every beat counts, with or without a
first flag. Symbols 0 and 5 to 8 are clean, and one layer sends symbols 1 to 4
without ``fftN_first``, so they are lost. The plusarg ``+lost=3`` loses three
symbols instead, which the RTL of this commit survives.

The clean symbols before the error must come out and the broken or lost ones
must not. Of the clean symbols after the error, the first two may be missing
and the rest must come out, in order and bit-exact as in every run. The bench
tells a missing symbol from the next one by the first beat, and checks at the
start that the four nominal symbols differ there. The ingress must not leave the FFT waiting
with data for more than 20,024 cycles, the two symbol periods after which a
slot is needed again. The longest legitimate wait is one sweep, about 9,100
cycles with one lane and the demapper ready on 70% of cycles. ``STATUS`` must
then read exactly ``FFT_FRAMING`` and ``LAYER_ALIGN``, because the broken
layer makes a framing error and the other layer's symbols at the error are
discarded, and ``SYMBOL_COUNT`` must equal the symbols that came out. A
scenario that stalls is reported and dropped, and the next one starts from
its own resets, so every scenario shows in one run.

A slot that holds only the other layer's symbol when a layer starts a newer
one in its own slot is dropped, and if it has bound an estimate half and not
yet started its Gram pass, the slot control returns its reference to that
half at once (``release_request`` with ``release_half``). Each burst of
``lost_symbols`` makes one such drop, but it starts from its own resets with
one load, so the dropped slot is always bound to the first half, and no
later load needs a half back. ``flush_half`` sends the same burst with the
error on layer 1 and then on layer 0, and with no reset between them. Before
the first burst it loads twice, so the slots bind the second half, and
before the second it loads once more, so they bind the first. After each
burst it sends two loads, which the estimate port takes only when neither
half is still referenced, and then one symbol, which must come out.
``STATUS`` and ``SYMBOL_COUNT`` are checked as in the bursts above, after
each burst and after each symbol.

Fabric reset at a held commit
-----------------------------

The interface manual, section Resets, requires that a commit cut by a reset of
either side completes or is repeated, and that the core never takes a mix of
two configurations. ``hresetn`` may fall between ``hclk`` edges, and the
fabric reset takes effect two ``hclk`` edges after it falls. A commit that is
due to start at an edge therefore still starts there when ``hresetn`` falls
100 ps before that edge, and then completes.

``reset_commit`` holds a commit at a known edge. It commits the first
configuration of the switch case, writes the second into the configuration
registers, asserts ``rst_n`` and writes ``CTRL.COMMIT`` in a data phase that
ends at ``hclk`` edge 6 of the trial. The fabric is sending the first
configuration again for the core reset, and the core answers only after the
reset, which is released after edge 20, so the commit is held. Each trial
starts at an ``hclk`` edge at which both clocks repeat their phase (every 889
``hclk`` cycles at the nominal periods), so the held commit starts at the same
edge in every trial.

The bench finds that edge from the ports. A commit copies the registers as
they are when it starts, so a trial writes ``CHUNK_COUNT`` with a count of 17
at a chosen edge, then sends a load and a symbol and reads
``STATUS.CHUNK_RANGE``. The count is copied only if its data phase ends before
the start, and a bisection between edges 23 and 71 finds the first edge at
which it is not. On this RTL that is edge 29, nine edges after the core
reset is released.

Two trials follow, with ``hresetn`` falling 100 ps before and 100 ps after
that edge and rising six edges later. The first transfer after the release
writes ``LOADING``, and the next one must read it back (``fabric_reset``
makes the same check in mid-traffic). Then the second configuration's load
and symbols 2 and 3 of the switch case are sent. Both symbols must come out
bit-exact, which holds only if the core has every field of the second
configuration, and ``STATUS`` must show no event. The bench reads no register
inside the design, because sign-off's bench rules forbid it and the
gate-level runs would not find it. RTL simulation cannot show a split load of
the holding registers, so the test cannot catch a mix that timing alone
causes.

Two lanes
---------

Sign-off's bench runs the design's default of one lane, and the bench cannot
override the parameter. ``tests/lanes/run.sh`` (``make lanes``) elaborates the
RTL with ``LANES`` = 2 through yosys's ``read_slang`` into a netlist, builds
the bench against it with its own ``LANES`` at 2, and runs ``workload``,
the four tests of error bursts, ``realign_split``, ``flush_half`` and
``reset_commit``, each alone. It fails when a test fails, when yosys or
Verilator is missing, or when the netlist does not have two lanes.
``LANES_RTL`` names another RTL folder. The bench's tests form one very long
function that the C++ compiler takes many minutes to optimize, so the script
builds without optimization. The build takes about 90 s and the runs about
80 s.

Results on this RTL
-------------------

On the RTL of this commit the new tests fail at both lane settings, and
``workload`` passes at two lanes with ``FIGURE sweep_cycles 3168``. Every
scenario of the realignment tests stalls after symbols 0 and 1 have left,
with ``fft0_ready`` low and ``fft1_ready`` high:

.. code-block:: text

   BENCH FAIL at 36045.888 ns: layer 1 symbol 2 without a first flag,
   demapper ready 100%: nothing taken for 20025 cycles with data waiting,
   fft_ready=10 est_ready=1, layer 0 at symbol 4 subcarrier 0, layer 1 at
   symbol 4 subcarrier 0, 2 symbols out

With the error on layer 0 the FFT waits at symbol 5 in the same way. Every
scenario of ``lost_symbols`` stalls when the layer without errors reaches
symbol 3, because the other layer may not run more than a symbol ahead:

.. code-block:: text

   BENCH FAIL at 31077.267 ns: layer 1 loses 4 symbols, demapper ready 100%:
   nothing taken for 20025 cycles with data waiting, fft_ready=10
   est_ready=1, layer 0 at symbol 3 subcarrier 0, layer 1 at symbol 4
   subcarrier 1, 1 symbols out

With ``+lost=3`` all four scenarios pass, each with symbols 0 and 4 to 7
out. In ``reset_commit`` the trial with ``hresetn`` falling 100 ps before the
edge fails. The commit does not start, and the fabric reset clears it
together with the record of the last commit, so nothing is sent again and
the core, which lost its configuration in the core reset, is left without
one:

.. code-block:: text

   BENCH FAIL at 73706.595 ns: hresetn falling 100 ps before the edge of a
   held commit: nothing taken for 20025 cycles with data waiting,
   fft_ready=00 est_ready=0, layer 0 at symbol 2 subcarrier 0, layer 1 at
   symbol 2 subcarrier 0, 0 symbols out

The trial with ``hresetn`` falling 100 ps after the edge passes. Sign-off's
bench check therefore fails the five runs that hold the new tests, and the
other seven pass.

The tests were also run on a copy of the RTL with a trial repair, in which a
layer's stale symbol leaves its slot free and is discarded by the next start
there, and in which the fabric reset passes through two ``hclk`` flops. Every
run passed at both lane settings. The realignment tests lost one or two
symbols after the error, and ``lost_symbols`` lost none. The same copy with
a joint start at a stale slot that discards layer 1 failed every scenario of
``realign_no_first`` with ``8 symbols never left after the inputs were
taken``, which shows the output check. Coverage and mutants were not measured
again with the new tests.

Other checks of the project
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it holds
   * - four-state reset
     - ``make xprop``
     - no control output is unknown after reset in Icarus
   * - two lanes
     - ``make lanes``
     - ``workload``, the tests of error bursts, ``realign_split``,
       ``flush_half`` and the held commit pass at ``LANES`` = 2 (section Two
       lanes)
   * - scan shift
     - ``make scan-shift``
     - every chain traced and shifted intact at 100 MHz
   * - floorplan and scan targets
     - ``scripts/check_floorplan.py``
     - utilization, outline, keep-outs, pin sides and order, macro
       orientation, chains, routing layers, no signal wire or via on M8 or
       M9
   * - clocks in shift mode
     - ``make shift-clocks``
     - the active edge of ``clk`` or ``hclk`` reaches every register, clock
       gate and macro on its tree at SS with the shift constraints, and
       every name in the constraints matches
   * - SLVT share, signal layers
     - ``make check-targets``
     - SLVT at most 32% of cells, signal wires, vias and pins on M2 to M7
       only
   * - ready-to-enable path
     - ``make ready-path``
     - every clock gate, macro pin and register that ``ready_q`` feeds, and
       the input path from ``dm_ready``, meet setup and hold at SS in
       functional mode with extracted parasitics, and no exception other
       than the mode's case analysis on ``scan_en`` and ``test_mode``
       touches these paths
   * - hand-off views
     - ``make views-check``
     - every view present, the GDS as large as the abstract, every signal
       pin on the south edge and clear of the obstructions in the pin order
       file's order, both models linked in a top, as many drivers without
       parasitics on the netlist as on the database, the netlist with its
       SPEF and the hand-off SDC within 1 ps of the database's port slack
       with the project SDC, in both modes at SS and FF, and no port with
       more setup or hold slack through a timing model than on the
       database, to a hundredth of a picosecond
   * - untouched wiring after the ECO stage
     - ``make eco-wire-check`` (run by the ECO stage)
     - the wire and special-wire shapes of every net that the ECO did not
       list as rerouted are exactly those the router left

Each of these checks has been seen to fail. The scan shift and the
floorplan check were run on a placed database with one scan link cut by
``tests/bad/cut_scan_link.py`` (the placement of commit 9fc475f): the scan
shift stopped with ``chain 2: broken, SI of
u_est_load.copy_start1[1][33]$_DFFE_PP_ is unconnected`` and ``SCAN FAIL``,
and the floorplan check failed chain 2 and counted 8,310 of 9,543 flops in
chains. The target check was run on a copy of the final route-3 database
written by ``tests/bad/break_targets.py``, with half of the LVT and RVT cells
swapped to their SLVT twins and an M8 shape added to the ``dm_valid`` pin. It
failed both items, with an SLVT share of 56.00% against 32% and one signal
shape on M8/M9 (``dm_valid pin M8``), and ended with ``TARGETS FAIL``. The
unbroken database passes.

The floorplan check decodes each signal net's wire, as the target check
does, and counts its segments and vias on M8 and M9. It was run on copies
from ``tests/bad/wire_on_m8.py``, which gives net ``dm_valid`` a 10 um
segment on M8. On the placed database of the release 1.1 rebuild it failed
with ``signal shapes on M8/M9  1  FAIL  1 routed signal nets, on
dm_valid``, where the former count, which never read a wire, gave 0 and
passed. On release 1.1's final database it failed likewise, with 65,585
routed signal nets. The unbroken placed database passes with no signal net
routed yet, and the final database with none of its 65,585 routed signal
nets on M8 or M9.

The shift-mode clock check was run on release 1.1's final database with
the former shift constraints, which held ``scan_en`` high. It failed with
``shift clocks: 2675 sinks without their clock``, every one of them a
register behind a clock gate. A copy of the committed constraints that
names a port ``test_enable`` failed on ``[WARNING STA-0366] port
'test_enable' not found``. The committed constraints pass (run
shift-clocks).

The views check was run on copies of the route-3 views, each damaged in one
way by ``tests/bad/damage_views.py``, and stopped on every one. A dropped FF
model gave ``views-check: missing kromeriz_pnc_ff.lib``, and ``clk`` moved
1 um north gave ``clk off the south edge, clk under an obstruction``. The
abstract as ``write_abstract_lef`` writes it, with one M5 obstruction over
the outline, gave ``under an obstruction`` for each of the 265 signal pins.
With 34,845 of the 69,690 nets dropped from the SS SPEF, which the reader
takes without an error, the check reported ``unannotated and partly
annotated drivers 35116 0 on the netlist, 271 0 on the database``. The
undamaged views pass.

The model comparison was run on views of release 1.1 whose timing models
the former ``write_model.tcl`` wrote, before they were fitted. It failed at
both corners, with ``more slack through the model at 457 port figures, up
to 611.26 ps (hrdata[8] hold, ...)`` at SS and up to 324.75 ps at FF. The
fitted models pass (run views-fit).

Port-register arrival is held by sign-off's clocks check alone. The clock
arrival of every tree group, which ``make clock-groups`` reports, is a figure
for the tree and not a check.

The wiring check of the ECO stage was run on route-3's routed database
against a copy from ``tests/bad/eco_drop_wire.py`` with the wire of net
``_036139_`` destroyed. It reported ``_036139_: wiring changed (8 shapes
before, 0 after)`` and ``FAIL``, and passed the database against itself
(69,833 nets). In run route-6 it failed 13,531 nets of a database that the
ECO stage had read, extracted and written back with nothing repaired (the
shape lists differ, run eco-2), and passed all 65,475 nets once the stage
passed the router's file on unchanged. In run route-7 it judged a
repaired database for the first time: after two ECO passes that added 245
cells and routed 769 distinct nets again, it passed all 64,951 other nets of the
router's 65,475 with exactly the shape lists the router left (run eco-4
has the same check after one pass, 64,982 nets). In run route-8, where
nothing missed a bar, it passed all 65,475 nets with nothing listed. In
run route-10, after two passes that added 246 cells and routed 858
distinct nets again, it passed all 64,863 other nets.

The ECO stage's routing check (``check_routing`` in
``flow/scripts/eco_util.tcl``) was run on route-7's ECO output, whose
routed nets sign-off's routing check had failed on 69 corner-spacing
violations against held wiring. It found 86 markers that name a routed
net, the 69 among them, and so would have freed the held nets they name
(run eco-5). In run route-10 it found 62 such corner-spacing markers after
the first router round, 10 after the second, 5 after the third and none
after the fourth, and sign-off's routing check then passed.

The ready-path check was run on the routed database of run route-3 with
copies of the functional constraints written by
``tests/bad/ready_exception.py``, one for each kind of exception. With a
maximum delay from ``ready_q`` to the clock gate of ``u_buf_l0_s0_even`` it
reported ``setup path bounded by a set_max_delay`` and ``set_max_delay on
the freeze path``, ended with ``READY PATH FAIL`` and made ``make`` exit
with status 2. A false path to the chip enable of ``u_buf_l1_s1_odd``, a
multicycle path through the lane's clock gate and a case analysis on the
sweep control's clock gate failed in the same way, each named by the
endpoint it cut or moved and by the exception itself.

Coverage and mutants
--------------------

All twelve runs together reach 98.6% of the RTL's lines (1,522 of 1,543) and
97.4% of its branches (565 of 580), against 90% each (route-13 sign-off, and
the CI rehearsal of commit 0fd596e, which added ``flush_half``). On
the RTL of release 1.1 they reached 98.1% (1,473 of 1,501) and 96.8% (541 of
559). Of the mutants that sign-off draws with its default seed on the RTL of
release 1.1, 29 of 30 were caught over all modules and 17 of 20 in control
logic, against bars of 26 and 14. Four survived, and each was worked through
by hand. None changes an output that the interface defines, and the
sign-off proof timed out on all four, so they are listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - ``pnc_slot_ctrl.sv``: a bit of ``bind_pending_n[~slot]`` inverted
     - the branch needs a bind pending for slot 1 while a NEWER decision is
       taken on slot 0, and slot 0 was empty a cycle earlier, so a layer that
       has just started there takes the other branch
   * - ``pnc_solver.sv``: ``product_valid`` stuck at 1 in the carry of the
       accumulator
     - it changes ``acc_carry`` only in cycles without a valid product, and
       every accumulation starts by overwriting it and is read the cycle after
       its last product
   * - ``pnc_solver.sv``: ``solve_start`` stuck at 1 for ``singular_q``
     - the flag is cleared on every idle cycle instead of at the start, which
       changes only what a lane's tap copy loads during a core reset after a
       singular solve, and so only ``dm_data`` while ``dm_valid`` is low
   * - ``pnc_solver.sv``: bit 3 of ``op_y`` inverted
     - the flipped bit also feeds its hold path, so it flips on every held
       cycle, and the register is read exactly two cycles after it is loaded

On the current RTL the default draw catches 30 of 30 and 17 of 20 (route-13
sign-off, and the CI rehearsal of commit 0fd596e), and the survivors are the three of ``pnc_solver.sv`` above. One
mutant of the slot control survived at first. It inverts bit 3 of the mask
with which a realignment by layer 1 clears layer 0's symbol in its slot, so
that layer 1's completed symbol in slot 1 is cleared as well. When layer 0
is writing the partner of that symbol, the pair never becomes full and is
lost. The run ``realign_split`` now catches it. Its first scenario has layer
1 a symbol ahead of layer 0 with one symbol skipped, and it expects the pair
in slot 1 to come out.

The second scenario of ``realign_split`` has layer 0 send a symbol twice
while layer 1, a symbol behind, sends it once. The two starts fall in one
cycle at different slots with equal numbers, and layer 1 joins layer 0's
first copy, so that pair must come out. This catches ``decision[0] ==
NEWER`` stuck at 1 in ``conflict``, which discards layer 1's symbol at every
such start. The default draw does not pick that mutant, so it was checked on
a copy of the RTL with the fault written in.

A fault in the slot control passed every run until ``flush_half`` was
added: the statement ``flush_half_n[~slot] = half_c[~slot]`` removed, so
that a slot dropped before its Gram pass returns the half recorded at an
earlier drop, or the register's start value, instead of the half it is bound
to. One half then stays referenced for good, and the estimate port stops
taking loads once it needs that half. In ``lost_symbols`` the dropped slot is
always bound to the first half, which is also what the register holds from
a start of zeros, and no load follows the drop. The default draw does not
pick this mutant either, so it was checked on a copy of the RTL with the
statement removed, in sign-off's Verilator build of the bench:

* With the RTL's assertions compiled out, so that only the ports show it,
  ``flush_half`` fails at the first load after the first burst (``load 0 of
  nominal: estimate words not taken (est_ready=0)``), and
  ``saturated_read,lost_symbols`` still passes.
* With the assertions in, the estimate loader's ``a_release_bound`` fails
  at the first drop, which returns the unreferenced first half.
* Started from all ones (``+verilator+rand+reset+1``), with the assertions
  compiled out, the first burst returns the right half by chance, and the
  run fails at the first load after the second burst.

The same all-ones start on the unchanged RTL stops at time zero on the
estimate loader's assertion ``a_bind_limit``. Its guard reads the core reset
before the reset synchroniser has acted, and the reference counts it checks
start at three. Sign-off's bench runs the RTL from a start of zeros, and its
gate-level runs from random and all-ones starts passed in route-13, so no
sign-off check has met this. The assertion is left as it is, and the
weakness stays listed here.

On the RTL of release 1.1, a draw with ``--seed 2`` caught 30 of 30 and 17
of 20. It has not been run on the current RTL. Three of its mutants first
survived and were answered by new checks (a stray subcarrier on one layer
alone, every chunk out of range, a newer symbol at the other layer's held
last subcarrier). Three survived the draw, and on that RTL none changes a
defined output:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no defined output changes
   * - ``pnc_sweep_ctrl.sv``: ``even_en`` stuck at 1
     - it adds even-bank reads while the sweep is idle, which change
       ``dm_data`` only in a cycle where ``dm_valid`` is low
   * - ``pnc_gram.sv``: ``scan_ok[0]`` stuck at 1 for ``found_chunk``
     - the wrong chunk reaches the read addresses only while their enables
       are low, and a counted chunk always overwrites it before use
   * - ``pnc_solver.sv``: ``diag_or == 0`` stuck at 1 for ``norm_feed``
     - after a zero diagonal, the next solve writes two entries two cycles
       early with the same values

The branch of the Gram accumulator that waits for a busy solver is never
reached. Slots fill at least 3,168 cycles apart and the taps are ready within
2,048, so it may be unreachable.

The run ``slot_release`` found that a symbol's last output could take the
taps of the next symbol in the same slot when the demapper held ready low for
longer than a refill and a solve. The lane's third tap set fixes it.

Release 1.2 saturation count
----------------------------

Release 1.1 stays frozen, so the ``SATURATED`` register of release 1.2 is
verified on a copy of the project with the patches of ``eco/`` applied in
file-name order (``patch --fuzz=0 -p1``). ``eco/1-rtl.patch`` holds the RTL,
``eco/2-model.patch`` the model, its tests and the regenerated cases, and
``eco/3-bench.patch`` the testbench and the run list of ``design.json``.

The model gives the output and a saturation flag for every subcarrier
(``sweep_subcarriers``). A subcarrier is flagged when its real or imaginary
part, rounded, lies outside -2048 to 2047. The count of flagged subcarriers
over both layers is ``Flags.saturated_count``, and ``model/gen_cases.py``
writes it to ``saturated.hex`` in each case, one line per symbol. The
testbench loads that file with the case and checks it against its own sweep
of ``taps.hex``. The model tests cover the flag at the rails (1365 with a
gain of 1.5 rounds to 2048 and counts, -1365 rounds to -2048 and does not,
and a centre tap of 16388 keeps 2047 at 2047 but takes -2048 to -2049, which
clips to the same output and counts), a flag raised by the neighbours alone,
the count over both layers, a full count of 6,336 in the 13-bit field, and the
counts of the committed cases.

.. list-table:: Counts of the committed cases
   :header-rows: 1

   * - Case
     - ``SATURATED.COUNT`` per symbol
   * - ``saturation``
     - 929, 311
   * - ``stress``
     - 0, 5,911 (first and last subcarrier of both layers flagged), 0
   * - every other case
     - 0

The testbench takes ``SYMBOL`` to be ``SYMBOL_COUNT`` modulo 2\ :sup:`16`
and ``COUNT`` to be the count of the latest symbol whose last beat
transferred. Its timing rules are these:

* a pair must be read no later than 15 ``hclk`` cycles after the ``clk``
  edge on which the symbol's last beat transferred, and never before it;
* after a core reset, reads show the pair from before the reset until 63
  ``clk`` cycles after ``rst_n`` rose, and zero from 65 ``clk`` cycles plus
  15 ``hclk`` cycles after it, with at most one change in between
  (a pair completed just before the reset may still arrive);
* after a fabric reset, reads show zero for the first 16 ``hclk`` cycles,
  and the core's pair from 31 cycles on. The cycles count from the ``hclk``
  edge on which a fabric releases ``hresetn``, and a read counts in its data
  phase, so the 16th read of a back-to-back stream may already show the pair.

Reads while ``hresetn`` is low are not checked, because the manual gives no
value for them (the RTL answers with the value of ``ID``).

.. list-table:: Release 1.2 checks of the testbench
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - ``SATURATED`` checks
     - Review items
   * - ``workload``
     - ``SATURATED`` and ``SYMBOL_COUNT`` after each of the eight symbols:
       ``COUNT`` 0, ``SYMBOL`` 1 to 8 and equal to the low 16 bits of
       ``SYMBOL_COUNT``
     - E-1
   * - ``saturation``
     - the same after each symbol, with counts 929 and 311
     - E-1, E-4
   * - ``core_reset``
     - the pair before, during and after the mid-traffic reset, then a reset
       in mid-sweep and a reset one cycle after a symbol completed, each
       read back to back (``SATURATED`` and ``SYMBOL_COUNT`` in turn) from
       the reset to past the core's first status after it, and the pairs of
       the next two symbols
     - E-2
   * - ``fabric_reset``
     - 40 reads from the seventh cycle after the mid-traffic ``hresetn``, and
       a second ``hresetn`` in the mid-sweep of a saturated symbol read back
       to back from the first cycle, then the pair of the next symbol
     - E-2, E-1
   * - ``saturated_read``
     - 16,608 back-to-back reads of ``SATURATED`` while seven symbols with
       counts 929, 311, 0, 5,911, 0, 929 and 311 complete. Every read must
       be a pair of a completed symbol, in order, and never a mix, and each
       pair must be read within the bound above.
     - E-3, E-1
   * - ``registers``
     - ``SATURATED`` resets to zero and ignores writes. Address 0x024
       takes its place in the list of unmapped addresses.
     - 

Sign-off allows twelve runs, and release 1.2 needs thirteen. ``+test``
therefore takes a comma-separated list, and ``late_ready`` and
``slot_release`` are one run (``+test=late_ready,slot_release``). Each test
in the list starts from its own resets with its own watchdog, and checks
exactly what it checks alone.

E-4 is also covered by the model tests above. E-5 and E-6 are timing and
crossing items of sign-off on the ECO's database, and E-7 belongs to the
ECO's run record, so the testbench has no check for them.

In the runs, the first read of each pair in ``saturated_read`` came 2.7 to
9.0 ``hclk`` cycles after its last beat, ``SATURATED`` first read zero 72 to
73 ``clk`` cycles after ``rst_n`` rose, and the pair first showed 16.0
``hclk`` cycles after the release of ``hresetn``.

Each new check was seen to fail. Each fault below was planted in a copy of
the patched project, which was run with ``--only design,bench``. No fault is
kept in the project.

.. list-table:: Faults in the saturation count
   :header-rows: 1
   :widths: 34 22 44

   * - Fault
     - Failing runs
     - First failure
   * - total loaded from the running count before the last beat's add
     - ``saturated_read``
     - ``gave 00041716`` (5,910 for symbol 4 of the stress case, 5,911
       expected)
   * - fabric count loaded from the symbol count
     - ``workload``, ``saturation``, ``core_reset``, ``fabric_reset``,
       ``saturated_read``
     - ``saturation symbol 0: SATURATED 00010001 (SYMBOL 1, COUNT 1),
       expected SYMBOL 1, COUNT 929``
   * - ``SYMBOL`` taken before the increment
     - ``workload``, ``saturation``, ``core_reset``, ``fabric_reset``,
       ``registers``, ``saturated_read``
     - ``SATURATED 000003a1 (SYMBOL 0, COUNT 929), expected SYMBOL 1``
   * - ``SYMBOL`` from a copy one ``hclk`` cycle late, so a read can mix
       two symbols
     - ``saturated_read``
     - ``gave 000003a1, not a value the core can show then``
   * - fabric count not cleared by ``hresetn``
     - ``fabric_reset``
     - ``fabric reset in mid-sweep: read 0 of 018 ... gave 000003a1``
   * - running count not cleared by a core reset
     - ``core_reset``
     - ``SATURATED 000103e2 (SYMBOL 1, COUNT 994), expected SYMBOL 1, COUNT
       929``

The model tests were seen to fail in the same way. With the flag raised at
2047 and -2048 as well, eight tests failed, and with the count of layer 0
alone, the case regeneration and ``test_symbol_count`` failed.

.. list-table:: Sign-off's function checks on the patched copy
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - lines
     - 98.1% (1,473 of 1,501)
     - 98.2% (1,492 of 1,520)
   * - branches
     - 96.8% (541 of 559)
     - 96.8% (548 of 566)
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 17 of 20
     - 17 of 20

The release 1.2 figures come from ``signoff run signoff/kromeriz_pnc.toml -j 6
--only lock,design,bench,coverage,mutants --out build/signoff/eco_function``,
run from the root of a copy with the three patches applied. The lock check
found no lock to compare against beside that copy. Every line and branch of
the new count logic is reached. The draw with the default seed puts no
mutant in it, and the four survivors are those of release 1.1 listed above,
so the planted faults are what test the count.
