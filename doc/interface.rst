Kromeriz-PNC interface
======================

Kromeriz-PNC (``kromeriz_pnc``) takes the two MIMO layers of one 400 MHz FR2
carrier from the FFT, fits three complex phase-noise taps to the PTRS chunk
tones and delivers the deconvolved subcarriers to the demapper. This manual
gives what is seen at the ports and registers. The arithmetic behind every
output value is fixed in the specification (section Arithmetic) and by the
reference model.

Ports
-----

All data ports are synchronous to ``clk`` except the AHB-Lite slave, which is
synchronous to ``hclk``. Every input is sampled on the rising edge. The
widths are given for ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``fft0_valid``
     - in
     - clk
     - layer 0 subcarrier valid
   * - ``fft0_ready``
     - out
     - clk
     - layer 0 subcarrier accepted in this cycle if valid
   * - ``fft0_first``
     - in
     - clk
     - marks subcarrier 0 of a symbol
   * - ``fft0_symbol[3:0]``
     - in
     - clk
     - symbol number, read with ``fft0_first``
   * - ``fft0_re[11:0]``, ``fft0_im[11:0]``
     - in
     - clk
     - subcarrier, two's complement
   * - ``fft1_*``
     - 
     - clk
     - layer 1, as layer 0
   * - ``est_valid``
     - in
     - clk
     - estimate word valid
   * - ``est_ready``
     - out
     - clk
     - estimate word accepted in this cycle if valid
   * - ``est_last``
     - in
     - clk
     - marks the last word of a load
   * - ``est_data[63:0]``
     - in
     - clk
     - {pilot im, pilot re, estimate im, estimate re}, 16 bits each
   * - ``dm_valid``
     - out
     - clk
     - output beat valid
   * - ``dm_ready``
     - in
     - clk
     - demapper accepts a beat in the next cycle
   * - ``dm_first``, ``dm_last``
     - out
     - clk
     - first and last beat of a symbol
   * - ``dm_data[LANES*24-1:0]``
     - out
     - clk
     - lane l in bits 24l+23 to 24l, {im[11:0], re[11:0]}. With two lanes,
       lane l carries layer l.
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``clk``
     - in
     - 
     - core clock, 1.125 GHz
   * - ``hclk``
     - in
     - 
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``hresetn``
     - in
     - hclk
     - fabric reset, active low, asserted at any time, released on an
       ``hclk`` edge
   * - ``scan_en``
     - in
     - 
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 
     - static test mode, bypasses both reset synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 
     - scan chains

FFT ingress
-----------

Each layer is an independent valid/ready stream of one subcarrier a cycle. A
subcarrier transfers on a rising edge of ``clk`` at which ``fftN_valid`` and
``fftN_ready`` are both high. ``fftN_ready`` does not depend on
``fftN_valid`` in the same cycle. A source may lower valid in any cycle, and
only an edge with valid and ready high transfers.

A symbol is exactly 3,168 subcarriers, in index order, the first one marked by
``fftN_first``. ``fftN_symbol`` is read only with ``fftN_first``. The FFT
numbers symbols modulo 16 and gives both layers of one symbol the same
number. The two layers may skew against each other by up to one symbol.

Subcarrier k of a layer is stored in bank ``k mod 2`` of the slot that is
filling, at address ``k div 2``. The slot is full when both layers have
delivered 3,168 subcarriers with the same symbol number.

The layers are aligned by symbol number. Each layer fills the two slots in
turn. A slot is free for a layer when it is empty, or when it is filling and
the layer has not completed a symbol in it. It is also free when it is
filling and the layer's completed symbol in it is stale, which means that the
other layer has neither completed that symbol nor is writing it.
``fftN_ready`` is low while the core is in reset, until the core holds a
configuration (section Configuration), and while the slot that the layer
fills next is not free.

An empty slot takes the number of the symbol that starts in it. A start (a
subcarrier with ``fftN_first``) at a filling slot in which the other layer has
data is decided by its number:

* the same number joins the slot;
* an older number (the slot's number minus the layer's is 1 to 8 modulo 16)
  is accepted and discarded, and the layer tries again at its next ``first``;
* a newer number (1 to 7 modulo 16) realigns the slot. The slot takes the new
  number, and what the other layer has written there is discarded. If that
  layer has meanwhile moved on to the other slot, what it wrote there is
  discarded too, and it returns to this slot. The other slot is kept, and the
  other layer stays in it, when it is writing there the partner of a symbol
  that the starting layer has completed there.
* a newer number that the other layer already holds in the other slot is
  discarded instead, since the layers are then in step one slot apart.

A start at a filling slot in which the other layer has no data gives the slot
the new number, and any stale data in it is discarded.

Two starts in one cycle at one slot give the slot layer 0's number. Layer 1
joins if its number is the same, is discarded if it is older, and takes the
slot if it is newer, in which case layer 0's symbol is discarded. Any earlier
data in the slot is discarded.

Two starts in one cycle at different slots are each decided in their own slot
as above, and a realignment by either leaves the other slot and the other
layer alone. The exception is two starts with the same number where one of
them would realign: layer 0's start is then decided alone, layer 1's symbol
is discarded, and a realignment by layer 0 sends layer 1 to that slot.

Every discarded symbol sets ``STATUS.LAYER_ALIGN``. A slot that holds one
layer's symbol waits, with no time limit, until the other layer delivers its
partner, or a later ``first`` realigns the slot or replaces it as stale.

Framing errors on one layer are handled alone:

* a subcarrier without ``first`` while no symbol is in progress is accepted
  and discarded;
* a subcarrier with ``first`` while a symbol is in progress discards the
  symbol in progress, and the new symbol starts in the same slot.

Both set ``STATUS.FFT_FRAMING``. After a framing error or lost symbols on one
layer, every symbol that both layers then deliver complete comes out, except
at most the first two.

Estimate load
-------------

The estimator loads 128 words, one per chunk tone, for two layers of up to 16
chunks of four tones. Word w of a load holds layer ``w[6]``, chunk ``w[5:2]``
and tone ``w[1:0]``. A word transfers on a rising edge at which ``est_valid``
and ``est_ready`` are both high. ``est_ready`` does not depend on
``est_valid`` in the same cycle. A source may lower valid in any cycle, and
only an edge with valid and ready high transfers.

.. list-table::
   :header-rows: 1

   * - Bits of ``est_data``
     - Field
     - Format
   * - 15:0
     - channel estimate, real
     - signed, 2 fractional bits, in units of the subcarrier LSB
   * - 31:16
     - channel estimate, imaginary
     - as above
   * - 47:32
     - pilot value, real
     - signed, 14 fractional bits
   * - 63:48
     - pilot value, imaginary
     - as above

The estimate memory holds two halves. A load goes into a free half. A half is
free when it is not the latest complete half and no slot bound to it still
waits for its Gram accumulation. A load counts only if ``est_last`` comes with
its 128th word. Then its half becomes the latest complete half, and the
configuration committed in the cycle after that word is bound to it (section
Configuration).

If ``est_last`` comes with any other word, the load is discarded, its half is
left invalid and ``STATUS.EST_FRAMING`` is set. Words after the 128th without
``est_last`` are accepted and discarded up to and including the next
``est_last``, which then sets ``STATUS.EST_FRAMING``. A core reset clears the
word count, so the tail of a load cut by a reset fails the 128-word check.
No words are dropped after a reset otherwise: the first complete load after a
reset is used.

``est_ready`` is low while the core is in reset, until the core holds a
configuration, while the Gram accumulator reads the estimate memory, and while
no half is free at the start of a load.

A slot is bound to the half that is the latest complete half one cycle after
the slot's first subcarrier transfers, and to the configuration bound to that
half, so a load whose last word transfers in that cycle or earlier is used.
A slot keeps its binding when a realignment, or a start over stale data,
gives it a newer number. Both layers of the symbol use that half. A slot
bound while no half is complete gets identity taps and sets
``STATUS.NO_ESTIMATE``.

Demapper output
---------------

``dm_ready`` is registered at the port. A beat transfers in cycle t when
``dm_valid`` is high in t and ``dm_ready`` was high in t-1. While
``dm_valid`` is high and the beat has not transferred, ``dm_valid``,
``dm_first``, ``dm_last`` and ``dm_data`` hold their values. The output
advances in a cycle in which the registered ready is high or ``dm_valid`` is
low, so a demapper that raises ``dm_ready`` only after it sees ``dm_valid`` is
served.

With two lanes a beat carries subcarrier k of both layers, and a symbol takes
3,168 beats, in order of k. With two lanes, lane l carries layer l. With one
lane beats alternate between layer 0 and layer 1 at the same k, starting with
layer 0, and a symbol takes 6,336 beats.
``dm_first`` is high on the first beat and ``dm_last`` on the last beat of a
symbol. Symbols leave in the order in which their slots became full. With the
demapper always ready, a two-lane symbol leaves in 3,168 consecutive cycles,
and the next symbol follows with no gap if its taps are ready.

``dm_valid`` is low while the core is in reset.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:2]`` as a word address. ``hsize`` is not decoded:
every access reads or writes the whole word. A transfer starts in an address
phase with ``hsel``, ``hready`` and ``htrans[1]`` high. The slave never
inserts wait states (``hreadyout`` is always high) and always answers OKAY
(``hresp`` low). Reads of unmapped addresses return zero, and writes to them
are ignored. The slave does not read ``haddr[1:0]``, ``htrans[0]`` or
``hwdata[31:24]``: no writable register field lies above bit 23.

``hresetn`` can be asserted at any time. The fabric enters reset at the
second ``hclk`` edge after ``hresetn`` falls and resets its registers at the
edge after that, so ``hresetn`` must stay low for at least three ``hclk``
edges. The release, which AHB-Lite makes on an ``hclk`` edge, acts at once,
and the first transfer after it is served. In ``test_mode`` ``hresetn`` acts
directly. A core reset alone leaves the fabric registers and the AHB slave
running. While the core is in reset, accesses complete with the fabric's last
copy of the status.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 10 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504E4301
     - block identity and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``COMMIT``: write 1 to commit the configuration registers; reads
       1 until the core has taken the configuration
   * - 0x008
     - ``LOADING``
     - RW
     - 0
     - bits 23:0, diagonal loading in units of the subcarrier LSB squared
   * - 0x00C
     - ``CHUNK_COUNT``
     - RW
     - 0
     - bits 4:0 chunks of layer 0, bits 12:8 chunks of layer 1
   * - 0x010
     - ``STATUS``
     - W1C
     - 0
     - sticky event bits, see below
   * - 0x014
     - ``SYMBOL_COUNT``
     - RO
     - 0
     - symbols swept since the core reset, modulo 2^32
   * - 0x018
     - ``SATURATED``
     - RO
     - 0
     - added in release 1.2. Bits 12:0 ``COUNT``, the number of output
       subcarriers of the latest completed symbol, both layers, that left with
       a saturated component (0 to 6,336). Bits 31:16 ``SYMBOL``, bits 15:0 of
       ``SYMBOL_COUNT`` when that symbol was completed
   * - 0x040 + 4c
     - ``CHUNK_START0[c]``
     - RW
     - 0
     - bits 11:0, first tone of chunk c of layer 0, c = 0 to 15
   * - 0x080 + 4c
     - ``CHUNK_START1[c]``
     - RW
     - 0
     - bits 11:0, first tone of chunk c of layer 1

Bits of a register that the table does not name read as zero and ignore
writes.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``SINGULAR``
     - the solver met a pivot below the limit, or no chunk tone was
       accumulated, and wrote identity taps
   * - 1
     - ``SATURATION``
     - a beat with a saturated component was presented at the port
   * - 2
     - ``EST_FRAMING``
     - an estimate load was discarded
   * - 3
     - ``CHUNK_RANGE``
     - a chunk start above 3,164, or a chunk count above 16, was met
   * - 4
     - ``FFT_FRAMING``
     - an FFT framing error was met on either layer
   * - 5
     - ``LAYER_ALIGN``
     - a symbol was discarded to align the layers
   * - 6
     - ``NO_ESTIMATE``
     - a slot started filling with no complete estimate load

Writing 1 to a ``STATUS`` bit clears it. An event that reaches the fabric in
the same cycle as the write sets the bit again. ``STATUS``,
``SYMBOL_COUNT`` and ``SATURATED`` follow the core within at most 17
``hclk`` cycles. After a core reset the bound counts from 67 ``clk`` cycles
after ``rst_n`` rises, and after a fabric reset from 15 ``hclk`` cycles after
the edge at which ``hresetn`` is released.

A symbol is completed when its last beat transfers to the demapper (section
Demapper output), which is also when ``SYMBOL_COUNT`` counts it. A
subcarrier counts in ``SATURATED.COUNT`` when its real or imaginary part,
rounded, lies outside -2048 to 2047 and is therefore clipped to 12 bits,
whichever layer and lane carried it. A part that rounds to 2047 or to -2048
is not clipped and does not count.

The fabric loads its copies of ``SYMBOL_COUNT`` and ``SATURATED`` in one
``hclk`` edge from one copy of the core's status, so a read of ``SATURATED``
returns either the pair before an update or the pair after it, never a mix.
Two reads, one of each register, can straddle an update. Firmware that
needs the count of a known symbol reads ``SATURATED`` alone and takes the
symbol number from its ``SYMBOL`` field.

A core reset clears the core's count with ``SYMBOL_COUNT``. A symbol cut by
the reset is not counted. A symbol completed just before the reset took
effect can still reach the fabric during the reset, so the value read can
change once while the core is in reset. After ``rst_n`` rises the fabric
keeps the pair from before the reset for at least 63 ``clk`` cycles, so a
read in the first cycle after the reset ends returns that pair. Once the
core's status after the reset reaches the fabric, ``SATURATED`` and
``SYMBOL_COUNT`` read zero until a symbol completes. After ``hresetn`` rises,
``SATURATED`` and ``SYMBOL_COUNT`` read zero for at least 16 ``hclk``
cycles, counted from the ``hclk`` edge at which ``hresetn`` is released,
until the core's status next reaches the fabric.

Configuration
-------------

``LOADING``, ``CHUNK_COUNT`` and the chunk starts form the configuration.
Writing them changes nothing in the core until ``CTRL.COMMIT`` is written.
Writing 1 to ``CTRL.COMMIT`` commits the configuration registers. It reads 1
from that write until the core has taken the configuration, and another
commit written meanwhile is ignored. A commit written while the crossing is
busy with an earlier transfer, a resend or a reset of either side is held, and
then copies the configuration registers as they are when it starts. A core
reset makes the core fetch the configuration again, and the fabric answers by
sending the holding registers again, unchanged. The core accepts no
subcarrier and no estimate word until it has a configuration, and after a
core reset it ends up with the latest committed configuration. If a fabric
reset came after the latest commit, a core reset leaves the core without a
configuration, with ``fftN_ready`` and ``est_ready`` low, until the next
commit.

The core keeps the latest committed configuration until the next complete
estimate load, and then binds it to that load's half. A slot uses the
configuration bound to its half. Chunk positions and estimates therefore
always take effect together, at the first slot bound to that load's half.

A chunk count above 16 counts as 16. A chunk whose start is above 3,164 is
skipped. Both set ``STATUS.CHUNK_RANGE`` when the slot's Gram accumulation
meets them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two units on one bank port
     - cannot happen: the slot state gives each bank port to exactly one unit
       (ingress while filling, Gram accumulator while full, sweep while
       sweeping)
   * - estimate load during the Gram reads
     - ``est_ready`` is low while the Gram accumulator reads the estimate
       memory. The load resumes where it stopped.
   * - estimate load while both halves are in use
     - ``est_ready`` stays low at the start of the load until a half is free
   * - AHB write and core update of ``STATUS`` in one cycle
     - the core's event wins, so the bit stays set
   * - configuration write during a symbol
     - no effect until committed, and then bound with the next complete
       estimate load
   * - commit while a commit is in flight
     - ignored; ``CTRL.COMMIT`` reads 1
   * - FFT symbol while both slots are busy
     - ``fftN_ready`` stays low until a slot is free. A slot is free once
       the sweep has captured its last read.

Resets
------

``rst_n`` resets the core domain. It is synchronized in both directions
through two ``clk`` flops, so the core needs a running clock to enter and to
leave reset. The synchronized reset gates ``fft0_ready``, ``fft1_ready``,
``est_ready`` and ``dm_valid`` low from the first edge at which it is
asserted, so no transfer completes at or after the edge where the reset takes
effect. A transfer that completed at an earlier edge belongs to the symbol or
load in progress, which the reset discards. In ``test_mode`` the synchronizer
is bypassed.

After a core reset both slots are empty, no estimate half is valid, the
status counters are zero, and the core fetches the configuration before it
raises any ready. ``hresetn`` resets the AHB registers to the values in the
table. A reset of either domain alone leaves the other domain running and
its registers unchanged. A commit cut by a reset of either side completes or
is repeated, and the core never takes a mix of two configurations.
