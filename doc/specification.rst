Kromeriz-PNC specification
==========================

Kromeriz-PNC removes the common phase error and the first-order
inter-carrier interference that local-oscillator phase noise puts on one
400 MHz FR2 carrier. It stores each OFDM symbol of both MIMO layers, fits
three complex phase-noise taps to the PTRS chunk tones, and sweeps the stored
symbol through a three-tap circular deconvolution towards the demapper. The
block is one flat hard macro, ``kromeriz_pnc``, closed at 1.125 GHz on ASAP7.
The modem places two copies, one per carrier.

The ports, registers and the outcome of every collision are given in the
interface manual. This document gives the processing, the arithmetic, the
units, the clocking, the floorplan and the budgets.

Processing of one symbol
------------------------

A symbol has 3,168 subcarriers per layer. Subcarrier k of layer l is written
to bank ``k mod 2`` of slot s at address ``k div 2``.

#. Ingress. Each layer streams in at one subcarrier per cycle into the slot
   that is filling. The slot is full when both layers have delivered 3,168
   subcarriers of the same symbol.
#. Gram accumulation. The Gram accumulator reads the four tones of every
   configured chunk of both layers from the full slot, and the matching words
   from the estimate half bound to the slot. Over the interior tones (chunk
   tones 1 and 2) of both layers it accumulates the 3x3 Hermitian Gram matrix
   G and the right-hand side b.
#. Solve. The solver adds the diagonal loading, solves (G + λI) j = b by an
   LDL\ :sup:`H` decomposition with one complex multiplier and one reciprocal
   unit, and writes the three taps into the slot's tap registers.
#. Sweep. The lanes read the slot back and compute each output subcarrier
   from three stored neighbours and the conjugate, index-reversed taps.

Two slots alternate, so the ingress of symbol n+1 overlaps the Gram
accumulation, solve and sweep of symbol n. A slot passes through EMPTY,
FILLING, FULL, SOLVED and SWEEPING. Each bank has one port, and the slot state
decides which unit drives it. A slot leaves SWEEPING only after the capture
register has taken its last read.

The symbol period is 10,012 core cycles (8.9 us). A slot is needed again
two symbol periods after it starts filling, 20,024 cycles. The taps of a
symbol are ready at most 2,048 cycles after its last subcarrier was written.

Arithmetic
----------

The reference model (``model/pnc_model.py``) is bit-exact with the RTL and
fixes every word length. This section states the same rules.

Notation
~~~~~~~~

``rnd(x, s)`` divides the integer x by 2\ :sup:`s` and rounds half away from
zero: ``sign(x) * floor((|x| + 2^(s-1)) / 2^s)``. ``sat(x, w)`` clamps x to
the w-bit two's-complement range. ``conj`` negates the imaginary part.
Complex products are formed exactly, as ``re = ar*br - ai*bi`` and
``im = ar*bi + ai*br``, before any rounding.

Words
~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - subcarrier y
     - 12 + 12
     - integer
   * - channel estimate h
     - 16 + 16
     - 2 fractional bits, units of the subcarrier LSB
   * - pilot value p
     - 16 + 16
     - 14 fractional bits
   * - hp = h·p
     - 16 + 16
     - 2 fractional bits: ``sat(rnd(h*p, 14), 16)`` per component
   * - Gram entries and right-hand side
     - 40 + 40
     - exact sums; G has 4 and b 2 fractional bits
   * - loading λ
     - 24, unsigned
     - added to each diagonal entry of G as ``LOADING * 16``
   * - solver words
     - 32 + 32
     - 24 fractional bits
   * - reciprocals
     - 32, unsigned
     - 18 fractional bits
   * - taps
     - 16 + 16
     - 14 fractional bits
   * - output subcarrier
     - 12 + 12
     - integer, ``sat(rnd(sum, 14), 12)``

Gram accumulation
~~~~~~~~~~~~~~~~~

For a chunk that starts at tone s, ``hp(t)`` is formed for its tones t = 0 to
3 from the estimate words of that layer and chunk. For each interior tone
t = 1 and 2 the regressor is ``a = [hp(t+1), hp(t), hp(t-1)]`` and the
sample is ``y = y(s+t)`` of the same layer. The accumulator adds

* ``G[i][j] += conj(a[i]) * a[j]`` for the diagonal (real part) and for
  (i, j) = (2, 1), (3, 1), (3, 2), indices from 1;
* ``b[i] += conj(a[i]) * y``.

Each term is at most 2\ :sup:`31` in magnitude, so 64 terms fit in 40 bits
and no accumulator can overflow. Layer 0 chunks are accumulated before layer
1, each in chunk order. A chunk c of layer l counts if c is below the layer's
chunk count (at most 16) and its start is at most 3,164.

Solver
~~~~~~

When no chunk counted, or the slot has no estimate half, the solver writes
identity taps, j(0) = 1 (16384) and j(-1) = j(1) = 0, and sets
``SINGULAR`` (no chunk) or ``NO_ESTIMATE`` (no half). Otherwise:

#. Load. ``A = G``, with ``LOADING * 16`` added to each diagonal entry (41
   bits).
#. Normalize. e is the position of the leading one of the largest diagonal
   entry m. With ``s = e - 22``, every entry of A and b is shifted right by s
   with ``rnd`` when s > 0, or left by -s when s < 0, and saturated to 32
   bits. The largest diagonal entry then lies between 2\ :sup:`22` and
   2\ :sup:`23`, both included, since rounding can carry it up to
   2\ :sup:`23`. If m is zero, the solve is singular.
#. Factor, with ``mul(x, y) = sat(rnd(x*y, 24), 32)``, ``mulc(x, y) =
   mul(conj(x), y)``, ``sub(x, y) = sat(x - y, 32)``, ``recip(d) =
   min(floor((2^43 + d) / (2d)), 2^31 - 1)`` and ``mulr(x, r) =
   sat(rnd(x*r, 18), 32)`` for a complex x and a real r:

   .. code-block:: text

      d1  = re(A11)                       ; singular if d1 < 4096
      r1  = recip(d1)
      l21 = mulr(A21, r1)
      l31 = mulr(A31, r1)
      d2  = sub(re(A22), re(mulc(l21, A21)))      ; singular if d2 < 4096
      r2  = recip(d2)
      n32 = sub(A32, mulc(A21, l31))
      l32 = mulr(n32, r2)
      d3  = sub(sub(re(A33), re(mulc(l31, A31))), re(mulc(l32, n32)))
                                          ; singular if d3 < 4096
      r3  = recip(d3)

#. Substitute:

   .. code-block:: text

      z1 = b1
      z2 = sub(b2, mul(l21, z1))
      z3 = sub(sub(b3, mul(l31, z1)), mul(l32, z2))
      w1 = mulr(z1, r1)     w2 = mulr(z2, r2)     w3 = mulr(z3, r3)
      x3 = w3
      x2 = sub(w2, mulc(l32, x3))
      x1 = sub(sub(w1, mulc(l21, x2)), mulc(l31, x3))

#. Taps. ``j(-1) = x1``, ``j(0) = x2``, ``j(1) = x3``, each component
   ``sat(rnd(x, 8), 16)``.

A pivot below 4096, which is 2\ :sup:`-10` of the largest normalized
diagonal entry, gives identity taps and sets ``SINGULAR``. The index i = 1
belongs to j(-1), the tap on hp(k+1).

Sweep
~~~~~

For each subcarrier k of a layer, with indices modulo 3,168:

.. code-block:: text

   sum    = conj(j(1))*y(k+1) + conj(j(0))*y(k) + conj(j(-1))*y(k-1)
   out(k) = sat(rnd(sum, 14), 12)            ; per component

The sum is exact (31 bits). A component that saturates sets ``SATURATION``.

Units
-----

Every unit is one module in one file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Module
     - Domain
     - Function
   * - ``kromeriz_pnc``
     - both
     - top, wiring only
   * - ``pnc_ingress``
     - clk
     - one instance per layer, symbol framing, symbol number and bank writes
   * - ``pnc_slot_ctrl``
     - clk
     - slot states, layer alignment, bank port ownership, order of Gram and
       sweep
   * - ``pnc_est_load``
     - clk
     - estimate load, half bookkeeping and binding, configuration of each half
   * - ``pnc_gram``
     - clk
     - regressor products, 40-bit Gram matrix and right-hand side
   * - ``pnc_solver``
     - clk
     - loading, normalization, LDL\ :sup:`H`, substitution, taps of a slot
   * - ``pnc_csa_tree``
     - clk
     - carry-save reduction with one registered level, shared by the Gram
       accumulator's and the solver's multipliers
   * - ``pnc_sweep_ctrl``
     - clk
     - read sequence, circular neighbours, framing of output beats
   * - ``pnc_sweep_lane``
     - clk
     - one lane, window, three complex products, rounding and saturation
   * - ``pnc_output``
     - clk
     - registered ready, freeze enable, output registers, symbol count
   * - ``pnc_ahb_regs``
     - hclk
     - AHB-Lite slave and register file
   * - ``pnc_config_cdc``, ``pnc_status_cdc``
     - both
     - request and acknowledge crossings of held registers
   * - ``pnc_sync``, ``pnc_reset_sync``, ``pnc_fabric_reset``, ``pnc_clock_gate``,
       ``pnc_sram_2048x39``, ``pnc_sram_256x64``
     - 
     - wrappers of synchronizers, clock gates and macros

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Holds
   * - ``u_buf_l{0,1}_s{0,1}_{even,odd}``
     - fakeram7_2048x39
     - 20.33 x 166.6
     - 1,584 subcarriers of one layer, slot and bank, {im, re} in bits 23:0
   * - ``u_est``
     - fakeram_256x64
     - 16.72 x 42.0
     - estimate words of 128 chunk tones for each of two halves

Each macro sits behind a wrapper that registers the request (``ce_in``,
``we_in``, ``addr_in``, ``wd_in``) beside the macro and captures ``rd_out`` in
the next cycle. A request in cycle t returns its word in cycle t+3. Bits 38:24
of a buffer word are written as zero and never read. The estimate address is
{half, layer, chunk, tone}.

A buffer wrapper has a hold input that keeps its request and capture registers
through one clock gate. The macro then reads the held address again with
``ce_in`` high, so its output keeps the same word. The design never relies on
a macro holding ``rd_out`` while ``ce_in`` is low, which the kit's model does
not do. The project's simulation models of both macros write a word exactly
and give a changing value on a disabled read.

Sweep pipeline and freeze
-------------------------

``dm_ready`` is registered at the port (``ready_q``). The sweep advances in a
cycle when ``ready_q`` is high or ``dm_valid`` is low, so an empty pipeline
fills while a demapper waits for valid data. Otherwise every sweep register
and the request and capture registers of the active banks are frozen in that
cycle. The pipeline keeps no skid storage. Sweep registers are frozen through
clock gates, and every clock gate is forced open while its domain is in
reset, so the synchronous resets take effect. The path from ``ready_q`` to the
far banks' hold carries no timing exception.

At most ten cycles pass from the edge that loads a bank's request register
with the address of y(k+1) to the edge that loads ``dm_data`` with out(k).
The pipeline has these registers, one cycle each:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Unit
   * - 1
     - request register beside the macro
     - ``pnc_sram_2048x39``
   * - 2
     - macro read
     - macro
   * - 3
     - capture register beside the macro
     - ``pnc_sram_2048x39``
   * - 4
     - transport register, slot, layer and bank select
     - ``pnc_sweep_lane``
   * - 5
     - window of three samples and the taps picked by the slot tag
     - ``pnc_sweep_lane``
   * - 6
     - partial products of tap and 4-bit slices of the sample
     - ``pnc_sweep_lane``
   * - 7
     - 28-bit products
     - ``pnc_sweep_lane``
   * - 8
     - conjugate complex products
     - ``pnc_sweep_lane``
   * - 9
     - exact sum of three
     - ``pnc_sweep_lane``
   * - 10
     - rounding and saturation
     - ``pnc_sweep_lane``
   * - 11
     - ``dm_data``
     - ``pnc_output``

A lane reads its layer's even and odd banks on alternate cycles, and both
banks together at the first subcarrier, which fetches y(0) and y(3167). It
keeps y(0) in a register for out(3167), so it delivers one subcarrier every
cycle with no bubble. The last output of a symbol leaves on the first step of
the next symbol, or on a single tail step when none follows.

A slot is released on the edge that moves its last read from the capture
register into the lane. Until then a held read is kept by the macro reading
the held address again, and a write from the next symbol's ingress would
replace it.

Each slot has its own tap registers, so the solver can finish symbol n+1
while symbol n is swept. Each lane keeps a copy of the taps of both slots
beside its multipliers, and a slot tag that travels with the data selects
them, so back-to-back sweeps switch taps exactly at the first sample of the
next slot. The tap registers are timed as single-cycle paths.

Each lane also keeps a third tap set. From a symbol's first output to its
last, the lane treats that symbol's slot as in use. If the solver replaces
the slot's taps in that time, which a long freeze after the slot's release
allows, the lane first moves the old taps into the third set, and the
symbol's remaining outputs take them from there. The banks are still
released on the edge that moves the slot's last read into the lane.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
   * - ``clk`` (core)
     - ``clk``
     - 0.889 ns
     - 27 / 8 ps
   * - ``hclk`` (fabric, asynchronous to ``clk``)
     - ``hclk``
     - 2.5 ns
     - 75 / 8 ps

The SDC clock names equal the port names. ``rst_n`` passes as data through
two ``clk`` flops without an asynchronous clear, so both its assertion and its
release are synchronous, and the synchronizer's output gates ``fft0_ready``,
``fft1_ready``, ``est_ready`` and ``dm_valid``. The core needs a running clock
to enter reset. ``hresetn`` passes through two ``hclk`` flops without an
asynchronous clear, and the fabric reset is the second flop ANDed with the
inverted port. Its assertion can therefore come at any time and takes effect
at the second ``hclk`` edge, while its release, which the AHB-Lite fabric
makes on an ``hclk`` edge, acts at once, so the first transfer after it is
served. The second flop is also cleared at the first edge after the release,
so that an assertion soon after a release waits for the two flops as well.
Nothing else in the fabric reads ``hresetn``, and its release is timed as an
AHB input. No flop has an asynchronous reset, since ASAP7 scan flops have no
reset pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - both 10 ns

In ``test_mode`` both reset synchronizers are bypassed, so the tester drives
both resets directly. The timing corners are the kit's SS (0.63 V, 100 C), TT
and FF, with 5% OCV on cells and nets and 10% on the macros, whose views are
typical only.

Configuration crosses from ``hclk`` to ``clk`` as held registers qualified by
a synchronized request and acknowledge. The holding registers are loaded only
when a transfer starts and have no reset, so a reset of either side during a
transfer leaves them stable and the core copies a consistent set. Status
crosses back the same way, as a snapshot of the events since the previous
one.

The core requests a new snapshot as soon as the previous one is
acknowledged. Each of the four synchronizations of a round takes at most
three cycles of the receiving clock, and the response to it one cycle more,
so a round takes at most 8 ``hclk`` and 8 ``clk`` cycles. A count that
changes at the edge of a snapshot misses it, and the fabric loads it at most
12 ``hclk`` and 8 ``clk`` cycles later (37.1 ns). The output stage registers
an event one ``clk`` cycle before it joins the events that a snapshot copies,
and ``STATUS`` is set one ``hclk`` cycle after the fabric takes the snapshot.
An event therefore reaches ``STATUS`` at most 13 ``hclk`` and 9 ``clk``
cycles (40.5 ns) after the output stage registers it, which is under the 17
``hclk`` cycles of the interface manual. After a core reset the first
snapshot waits 64 ``clk`` cycles after the synchronized reset falls, at most
67 after ``rst_n`` rises, and after a fabric reset the fabric takes none for
15 ``hclk`` cycles, so the bound then counts from the end of that wait.

Saturation count
~~~~~~~~~~~~~~~~

Added in release 1.2. The output stage counts the subcarriers of each symbol
that leave with a saturated component, so that firmware can set the FFT's
output scaling from the size of the clipping rather than from the sticky
``STATUS.SATURATION`` bit alone. A component is saturated when its rounded
value lies outside -2048 to 2047 before it is clipped to 12 bits. Each lane
flags this per subcarrier (``result_saturated``), the same flag that sets
``STATUS.SATURATION``, and the reference model reports it per subcarrier.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Register (RTL name)
     - Clock
     - Content
   * - ``u_output.running_saturated_q``
     - ``clk``
     - 13 bits, the count of the symbol in progress. Every beat that enters
       the output register adds its flagged subcarriers. On the transfer of
       a symbol's last beat it restarts from the beat that enters in the
       same edge, or from zero.
   * - ``u_output.symbol_saturated``
     - ``clk``
     - 13 bits, loaded from ``running_saturated_q`` on the transfer of a
       symbol's last beat, in the edge that advances the symbol count
   * - ``u_status_cdc.snapshot_saturated_q``
     - ``clk``
     - 13 bits, taken with ``snapshot_count_q`` on every status snapshot, no
       reset
   * - ``u_status_cdc.status_saturated``
     - ``hclk``
     - 13 bits, loaded from ``snapshot_saturated_q`` in the edge that loads
       ``status_symbol_count`` from ``snapshot_count_q``, cleared by
       ``hresetn``

The last beat of a symbol has entered the output register before it
transfers, so the running count holds every subcarrier of the symbol when the
total is loaded. A symbol has 6,336 subcarriers over both layers, so 13 bits
hold any count, at one lane or two. The four registers add 52 flops and
their adders.

The count registers sit on the output stage's gated clock, beside the symbol
count. They take ``ready_q`` only through the last-beat transfer that already
advances the symbol count, so the ready-to-enable path keeps its form, and
it is checked at SS without an exception as before. The sweep and its
ten-cycle bound are not touched.

The count crosses to ``hclk`` inside the existing status snapshot, beside the
symbol count, and is qualified by the same synchronized request. The
constraints bound every path between the two clocks by clock, so the new
bus gets the same bound as ``snapshot_count_q``, and the qualified crossing
names both by ``u_status_cdc.snapshot_*``. The fabric's ``SATURATED``
register is built from its copy of the count and the low 16 bits of its copy
of the symbol count. Both are loaded in one ``hclk`` edge from one snapshot,
so a read of ``SATURATED`` never pairs the count of one symbol with the
number of another.

A core reset clears the running count, the symbol total and the symbol count
together. A symbol cut by the reset is never completed, so its partial count
is lost with it. A snapshot taken before the reset took effect can still
reach the fabric during the reset. The core takes no snapshot for 63
``clk`` cycles after the reset, so the fabric keeps the pre-reset pair until
the first snapshot after it, which reads zero in both fields. A fabric reset
clears the fabric's copies, and the fabric takes no snapshot for 15 ``hclk``
cycles after it, so ``SATURATED`` reads zero in the first 16 cycles after
``hresetn`` rises.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, which stands
for a neighbour's input pin at the macro edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
   * - ``fftN_valid``, ``fftN_first``, ``fftN_symbol``, ``fftN_re``,
       ``fftN_im``
     - func
     - input 360 ps on ``clk``
   * - ``fftN_ready``, ``est_ready``
     - func
     - output 400 ps on ``clk``
   * - ``est_valid``, ``est_last``, ``est_data``
     - func
     - input 445 ps on ``clk``
   * - ``dm_ready``
     - func
     - input 480 ps on ``clk``
   * - ``dm_valid``, ``dm_first``, ``dm_last``, ``dm_data``
     - func
     - output 400 ps on ``clk``
   * - AHB-Lite inputs and ``hresetn``
     - func
     - input 1.25 ns on ``hclk``
   * - AHB-Lite outputs
     - func
     - output 1.25 ns on ``hclk``
   * - ``scan_in``, ``scan_en``
     - shift
     - input 2.0 ns on ``clk``
   * - ``scan_out``
     - shift
     - output 2.0 ns on ``clk``
   * - ``rst_n``
     - func
     - asynchronous, bounded by a maximum delay of one core period
   * - ``rst_n``
     - shift
     - bounded by a maximum delay of 8 ns, the shift period less 2 ns

The ready outputs get the demapper's output budget, because the FFT and the
estimator register them in the same way. The scan budgets leave most of the
10 ns shift period to the tester. ``test_mode`` is static in each mode.

In func mode ``rst_n`` reaches only the first flop of the reset
synchronizer. Its bound is therefore the one that any asynchronous input
ending on a synchronizer gets, as do the crossings between ``clk`` and
``hclk``, and its hold check is dropped. In shift mode the test bypass
carries ``rst_n`` to every flop that the core reset clears and to the port
gates. The tester drives it at the shift clock like every other port and
holds it still while it shifts, so it is bounded like the other ports.

With 889 ps, 27 ps of uncertainty and the input budgets above, the FFT inputs
leave 502 ps to their first register, the estimate inputs 417 ps and
``dm_ready`` 382 ps to ``ready_q``, which is placed at the pin. An output
leaves 462 ps from the clock pin of its register to the port.

The freeze path starts at ``ready_q`` and ends at the clock gates of the
lanes and at the enables of the far banks' request registers, about 250 um
away at the north edge. It has about 780 ps after clock-to-output and the
gate's setup.

Size and lanes
--------------

``LANES`` sets the number of sweep lanes, 1 or 2, and moves the size most.
The first full synthesis of each (ORFS, SS Liberty, the flow's settings)
gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Sequential cells
     - Standard-cell area (um2)
     - Area with macros (um2)
     - Sweep cycles a symbol
   * - 2
     - 84,172
     - 11,188
     - 10,551
     - 38,349
     - 3,168
   * - 1
     - 64,653
     - 9,437
     - 8,124
     - 35,922
     - 6,336

A lane costs about 19,500 cells, and ``LANES`` is 1, the smaller of the
two settings that the requirements accept. Both settings meet the throughput
goal of at most 6,336 sweep cycles times lanes, and with one lane a slot is
still empty again in time. It fills in 3,168 cycles, its taps are ready about
1,200 cycles later, and a sweep with the demapper ready on 75% of cycles takes
8,448 cycles, about 12,800 in all against the 20,024 cycles after which the
slot is needed again.

The requirements ask for about 50,000 placed cells and nine SRAM macros. The
cell count was an estimate made before synthesis, and the block does not
reach it at either lane setting. At one lane the first synthesis already
gave 64,653 cells, and route-13's synthesis of the delivered RTL gives
62,463 in the same count. The tree and the hold repair add cells after
placement. The planned size at one lane is therefore the size that the flow
places and routes, and no bound on placed cells is set. The delivered
database, route-13, has these counts:

.. list-table::
   :header-rows: 1

   * - Point in the flow
     - Placed cells
     - Of them hold buffers
   * - placement, before the clock tree (``3_place.odb``)
     - 61,972
     - 0
   * - clock tree (``4_cts.odb``)
     - 65,841
     - 1,747
   * - global route (``5_1_grt.odb``)
     - 66,138
     - 2,022
   * - final, after the ECO stage and both closing passes (``6_final.odb``)
     - 66,484
     - 2,367

Placed cells exclude the macros, taps and fillers. They were counted on
route-13's stage databases, and the final count is sign-off's placed-cell
figure. From placement to the final database the tree stage adds 3,869
cells, global routing 297, the ECO stage's two passes 300 hold buffers and
the two closing passes 45 hold buffers and one clock-leaf buffer. Detailed
routing adds none.

Sign-off's size check bounds the synthesized netlist instead. It holds the
cells other than buffers and ties to 1.5 times the 100,000 cells planned in
sign-off's locked limits, and route-13's sign-off counted 58,862.

Floorplan
---------

The outline is a rectangle at 1.3 to 1 with the long edge south, sized for
53% starting utilization as sign-off counts it: standard cells after scan
replacement, taps and macros, over the core area. The floorplan script
estimates that area from the synthesized netlist with the scan flops' extra
area and prints the core that 53% would need, and then lays out the outline
frozen at the RTL freeze. For route-13's netlist it counts:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - eight buffer macros, 20.33 x 166.6 um
     - 27,096
   * - estimate macro, 16.72 x 42.0 um
     - 702
   * - standard cells after scan replacement
     - 8,782
   * - taps, estimated from the rows
     - 351
   * - total
     - 36,931
   * - core, 300.834 x 231.390 um
     - 69,610

The die is 302.994 x 233.550 um. The estimate fills 53.05% of the frozen
core, against 300.996 x 231.390 um for 53%, and with the 8,908 taps as
inserted the floorplan stands at 52.93%, as the floorplan check reports
(route-13).

The eight buffer macros stand in one row on the north edge as four pairs,
one pair per layer and slot, layer 0 west and layer 1 east. The macros of a
pair face their pins into a shared channel of 14 um, which holds the request
and capture registers of both and their hold buffers. The west macro of a
pair is turned R180 and the east one MX, so the address and control pins are
at the south end, nearest the freeze path, and the read data returns down the
channel. The row takes 8 x 20.33 + 4 x 14 = 218.6 um of the width. The
estimate macro stands in the gap between the layer groups, with the Gram
accumulator and the solver below it. The banks leave a strip of 64.5 um along
the south edge for the lanes, ingress, output, AHB-Lite and the crossings.
Macros have halos of 2 um, and the channels have placement blockages outside
the registers' reach.

All 265 pins (one lane) are on the south edge on M5, in the neighbours'
order, about 1.1 um apart on average against an M5 pitch of 0.048 um.

Global placement aims at a density of 0.38, 0.06 above the placer's lower
bound. At 0.47 (route-4 and earlier) the logic filled the centre column and
the middle of the south strip and left the south-west and south-east empty,
with the routing demand peaking in the centre column. At 0.38 it spreads over
the whole south strip, for about 10% more wire at global route and no
overflow.

RTL freeze
----------

The RTL is frozen at the commit that declared this section. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and the reason is written in the commit and in the design review.

The frozen outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - die
     - 302.994
     - 233.550
     - 70,764
   * - core
     - 300.834
     - 231.390
     - 69,610

At the freeze the starting utilization, counted as sign-off counts it, was
52.88% at the floorplan against the 53% aimed for (run place-3). The
delivered database's is given under Floorplan.

``LANES`` stays 1. Placement confirmed the choice made at synthesis. One
lane gave 61,528 placed cells and 8,908 taps (run place-3), and two lanes
had 84,172 cells already at synthesis, about 19,500 more, before any repair
or tree buffer. The planned size is given under Size and lanes.

Clock tree, power grid and scan
-------------------------------

The clock enters at the south-east. The tree is built with the clock wire
estimate on M5 and large LVT buffers. The macros' clock pins are taken off
before the tree is built, because the tree builder would give them a tree of
their own. Afterwards each macro gets its own buffer beside its clock pin,
fed from the tree node two levels above the register leaf nearest the pin,
so the macro is clocked about one buffer ahead of its registers and no
register leaf reaches into a channel. Leaf buffers that the tree builder
legalized far from their registers (up to 100 um up a macro channel in
route-3) are moved to the centre of their sinks, and a leaf whose registers
span more than 40 um (half perimeter) is cut into parts, each with a copy of
the leaf driver fed from the same node. Where a node of the tree drives
lower buffers and registers too, and one of those registers lies more than
40 um from the driver, its registers move to such copies (route-5 left one
register 46 um from a driver of 15 buffers, with 78.2 ps of clock slew at
TT). The skew targets of the tree are derived under Clock skew below.

Signals route on M2 to M7. M8 and M9 carry only the power grid, and the
block's supply pins are M9 straps. The grid runs M1 and M2 rails, M5 straps
over the rows and over the macros' M4 pins, and M6, M7, M8 and M9 straps.
Static IR drop is at most 2% per rail, with 3 mW for each buffer macro and
1.5 mW for the estimate macro, measured from the M9 supply pins.

Flops map to LVT, and SLVT is held to 32% of cells. Scan replaces every flop
but the synchronizers with its SDFH twin, in eight chains of at most 1,500
flops, stitched after global placement: by clock-gate branch, and along a
serpentine of 10 um bands within a branch. Once the tree stands, each chain
is reordered by the clock arrival of its leaves, from the latest to the
earliest, in tiers of 10 ps, so that a link between leaves never captures
later than it launches. The flops of a leaf follow a serpentine of 5 um
bands. On one placement this cut the hold buffers of the tree stage from
4,464 to 2,283. Chains 0 to 6 hold the
``clk`` flops and chain 7 the ``hclk`` flops. The scan ports pass through AND
gates with ``test_mode``, so they are quiet in functional mode. Clock gates
take ``scan_en`` as their test enable. Hold is repaired once more with
``test_mode`` high, after the tree and after global routing, so that the scan
port gates and the reset bypass are repaired in the flow. Slew is repaired to
80% of the Liberty limit on every net, ``scan_en`` and ``test_mode`` included,
which leaves room for the step from estimated to routed wires. The flow's SDC and
sign-off's shift mode leave ``scan_en`` free, because OpenSTA passes no rising
edge through an ASAP7 clock gate whose test enable is held high, and the
registers behind the gate would then have no clock. Func mode holds
``scan_en`` low by case analysis.

Clock skew
~~~~~~~~~~

The shortest paths of the block are the scan links, where the QN pin of one
``SDFHx1_ASAP7_75t_L`` drives the SI pin of the next flop of its chain with
no logic between. Their hold check sets the skew that the tree may leave
between flops that a chain links. The fast corner binds, because the
clock-to-output delay shrinks there while the hold uncertainty does not.

.. list-table::
   :header-rows: 1

   * - Quantity
     - FF
     - SS
   * - clock-to-QN, 20 ps clock slew, 1.44 / 2.88 / 5.76 fF
     - 32.6 / 37.5 / 45.2 ps
     - 62.3 / 72.3 / 87.5 ps
   * - SI hold time, 20 ps clock slew
     - 7 ps
     - 11 ps
   * - D hold time, 20 ps clock slew
     - 6 ps
     - 5 ps
   * - macro input hold time (every corner, typical view)
     - 50 ps
     - 50 ps
   * - hold uncertainty of ``clk``
     - 8 ps
     - 8 ps
   * - early derate on the data path
     - 0.95
     - 0.95

The delays are the kit's LVT Liberty (the smaller of rise and fall), and
the hold times are the largest over the cell's conditions at 10 to 20 ps of
data slew. A link keeps positive hold slack while the capture flop is
clocked no more than

    R = 0.95 t\ :sub:`CQ` - t\ :sub:`hold,SI` - 8 ps

later than the launch flop. At FF this room is 16 ps for a Q pin that drives
only the link (1.44 fF), 21 ps at 2.88 fF and 28 ps at 5.76 fF. At SS it is
40 to 64 ps. The 5% derates add a few more picoseconds against the link,
because the timer slows the capture branch and speeds up the launch branch
below the point where the two part.

The flow repairs hold to a margin of 15 ps (``HOLD_SLACK_MARGIN``), which is
nearly all of the room of a lightly loaded link. After the margin a link has
1 to 13 ps at FF, so every link whose capture flop is clocked later than its
launch flop by more than that takes a hold buffer. Where the spread of
arrivals among linked flops is wider than the room, the order of the chain
decides, and nearly every link whose capture flop is the later one is
buffered. The final route-3 database holds 7,096 hold buffers (6,334 of them
from the tree stage), and 3,509 of them lie on paths to SI pins, for 9,543
scan flops. With the chains reordered by clock arrival, route-6 inserted
1,544 (1,446 in the tree stage and 98 after global routing). The macros need more. With 50 ps of hold time,
8 ps of uncertainty and a request register beside the macro (about 31 to
43 ps of early clock-to-output at FF), every macro input needs 15 to 27 ps
of added delay even when the macro and its registers share one arrival, and
each picosecond that the macro pin is clocked later adds to all of its
inputs.

The setup side and sign-off bound the spread of the whole tree. Sign-off
holds every register on a port path within 5% of the period of its clock's
mean arrival, 44.45 ps for ``clk`` and 125 ps for ``hclk``. A clock whose
registers span at most twice that, with the mean near the middle, meets the
bar without any register placed for it. Sign-off also holds the clock slew
at every register clock pin to 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - Group
     - Target
     - Route-3, SS
     - Route-3, FF
     - Route-6, SS
     - Route-6, FF
     - Route-11, SS
     - Route-11, FF
     - Route-13, SS
     - Route-13, FF
   * - flops of one clock-gate branch, skew
     - at most 10 ps at FF
     - 1.4 to 34.2 ps
     - 1.4 to 33.0 ps
     - 8.9 to 57.8 ps
     - 6.5 to 37.3 ps (missed on 10 of 14 branches)
     - 8.9 to 57.9 ps
     - 6.6 to 37.4 ps (missed on 10 of 14 branches)
     - 10.1 to 68.4 ps
     - 9.5 to 53.4 ps (missed on 13 of 14 branches)
   * - ``clk`` register leaves, skew
     - at most 80 ps at SS, 50 ps at FF
     - 114.4 ps
     - 57.1 ps
     - 28.0 ps
     - 16.8 ps
     - 28.0 ps
     - 16.8 ps
     - 29.0 ps
     - 20.4 ps
   * - all ``clk`` registers, skew
     - at most 80 ps at SS, 50 ps at FF
     - 114.4 ps
     - 74.8 ps
     - 63.9 ps
     - 40.4 ps
     - 64.0 ps
     - 40.4 ps
     - 91.7 ps (missed)
     - 57.8 ps (missed)
   * - port registers, from the register mean
     - within 44.45 ps (sign-off's bar) at every corner
     - -50.1 ps
     - +39.3 ps
     - -14.0 ps
     - -8.2 ps
     - -14.2 ps
     - -8.4 ps
     - -13.2 ps
     - +10.9 ps
   * - macros, from the register mean
     - -40 to 0 ps at every corner
     - +25.1 to +94.0 ps
     - +21.8 to +70.6 ps
     - -41.8 to -18.2 ps (``u_est.u_macro`` missed by 1.8 ps)
     - -24.6 to -5.6 ps
     - -42.0 to -18.5 ps (``u_est.u_macro`` missed by 2.0 ps)
     - -24.8 to -5.8 ps
     - -38.3 to -14.9 ps
     - -22.3 to -2.9 ps
   * - all ``hclk`` registers, skew
     - at most 80 ps at SS, 50 ps at FF
     - 14.8 ps
     - 14.7 ps
     - 29.1 ps
     - 22.4 ps
     - 28.9 ps
     - 22.3 ps
     - 33.7 ps
     - 30.2 ps

The bound of 10 ps within a branch stays below the 13 ps that the flow's
margin leaves to a loaded link, so links along a branch need no buffer for
skew. The bound of 80 ps at SS is twice the port-register bar less a little
for the shift from the placement estimate to the routed parasitics, and it
is 50 ps at FF because the insertion delay there is about 0.65 of that at
SS.
The port registers are held to sign-off's bar itself, which its clocks check
measures on this level, so the project keeps no tighter target of its own.
Macros are clocked at or before their registers because early costs
nothing there. Their request paths start at registers beside them and leave
most of the period unused, and their read data gains what their clock pin
gives up. The same rules hold along the plain tree for flops on neighbouring
leaves, which the chains link within a 10 um band.

The figures come from ``make clock-groups`` on the final database of each
run, with the parasitics that sign-off extracted for each corner and without
the derates. Route-11's database is route-6's with the ECO stage's hold
repair, which routed one leaf clock net again. Route-13's database is built
from later RTL, so its placement and tree are its own.
Each figure is the late arrival of the rising edge at the clock pin, and a
group's skew is its latest arrival less its earliest. They run 2 to 6% above
the figures of sign-off's clocks check, which gives a ``clk`` mean of
341.3 ps at SS against 349.2 ps here on route-3, 343.5 ps against 351.1 ps
on route-6, 346.0 ps against 353.5 ps on route-11, and 362.6 ps against
370.2 ps on route-13.

Route-13, the delivered database, misses two of these targets: the skew of
all ``clk`` registers, 91.7 ps at SS and 57.8 ps at FF, and the skew within
a clock-gate branch, up to 53.4 ps at FF and over 10 ps on 13 of 14
branches. Its register leaves, port registers, macros and ``hclk``
registers meet their targets, and sign-off's timing and clock checks pass
on it. The branch spread is paid for in hold buffers on the scan links, the
paths that end at SI pins. Route-13's final database holds 2,367 hold
buffers, and 494 of them reach an SI pin, 449 of those SI pins only. They
take 36.0 um2, 0.4% of the standard-cell area, and sit in front of 427 of
the 9,582 scan flops.

.. list-table:: Hold buffers in route-13's databases
   :header-rows: 1

   * - Database
     - Hold buffers
     - On scan links
     - Scan flops behind one
   * - tree stage (``4_cts.odb``)
     - 1,747
     - 333
     - 296
   * - global route (``5_1_grt.odb``)
     - 2,022
     - 376
     - 325
   * - final (``6_final.odb``)
     - 2,367
     - 494
     - 427

Not every one of these buffers is owed to the branch spread. Links between
branches, and lightly loaded links along a branch with only 1 ps of room
after the margin, can take a buffer with every branch on target, so the
count bounds the cost from above. A buffer counts when the resizer named it
``hold<n>``, and its sinks are followed through any further buffers to the
pins they feed. The figures were given by this command on route-13's build
folder, one database at a time::

   PNC_ODB=build/flow/results/asap7/kromeriz_pnc/base/6_final.odb \
       openroad -no_init -exit -threads 2 flow/scripts/scan_hold_buffers.tcl
