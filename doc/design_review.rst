Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and reviewed again for resets, estimate
binding and layer alignment. Each finding below is fixed in the specification
and the interface manual and is covered by the named testbench run (``+test=``
of the top-level testbench), check or flow run. Status is given in the
README's results table and in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Core reset mid-sweep with ``dm_ready`` held low. The sweep registers
       sit behind clock gates enabled by the registered ready, so their
       synchronous resets never act and ``dm_valid`` stays high through reset.
     - high
     - Every clock gate is forced open while its domain is in reset.
     - ``core_reset``: ``dm_valid`` low through reset, next symbol starts
       with ``dm_first``. Four-state simulation after reset (tests/xprop).
   * - DR-2
     - ``hresetn`` released through a two-flop synchronizer keeps the fabric
       in reset for two edges after AHB-Lite has released it, so the first
       two transfers are lost.
     - high
     - ``hresetn`` passes two ``hclk`` flops for its assertion, and the
       fabric reset is the second flop ANDed with the inverted port, so
       ``hresetn`` can be asserted at any time and its release acts at once.
       The release is timed as an AHB input.
     - ``fabric_reset``: AHB write in the first cycle after ``hresetn``
       rises, read back.
   * - DR-3
     - A frozen bank port relies on the macro holding ``rd_out`` with
       ``ce_in`` low. The kit's model gives X, so three outputs are lost.
     - high
     - A frozen port re-reads its last address with ``ce_in`` high from a
       held request register.
     - ``backpressure`` on RTL and netlists, with macro models that give a
       changing value on a disabled read.
   * - DR-4
     - The slot is released when its last read is issued. With ready
       withheld, ingress of the next symbol overwrites the bank and replaces
       the held read, so outputs 3,166 and 3,167 are wrong.
     - high
     - A slot leaves SWEEPING only after the capture register has taken its
       last read.
     - ``slot_release``
   * - DR-5
     - A throughput goal of 3,168 sweep cycles fails at one lane, which the
       requirements accept.
     - medium
     - The goal is sweep cycles times lanes, at most 6,336.
     - ``workload`` prints ``FIGURE sweep_cycles`` and ``FIGURE lanes``.
   * - DR-6
     - The outline was sized without scan replacement and taps, which the
       sign-off utilization counts, so the design starts near 54.8%.
     - medium
     - The core is sized from the scan-replaced netlist plus taps.
     - Floorplan check (scripts/check_floorplan.py) reports utilization at
       floorplan against 53%.
   * - DR-7
     - ``rst_n`` asserted between edges while ``fft0_ready`` is high. The
       ready flop resets only at the next edge, where the FFT hands over a
       subcarrier that the core drops.
     - medium
     - The synchronized reset gates the ready outputs and ``dm_valid``
       directly. The second review replaced the asynchronous assertion by a
       synchronous one (R2-2).
     - ``core_reset``: reset asserted between edges with valid inputs held,
       no transfer at or after the edge where the reset takes effect.
   * - DR-8
     - A core reset at word 60 of an estimate load restarts the address
       counter, and the rest of the load lands at the wrong addresses with no
       flag.
     - medium
     - A load counts only if ``est_last`` comes with its 128th word, else a
       framing error is flagged and the old half stays. The reset clears the
       word count. Identity taps until a complete load. The rule that dropped
       words up to the next ``est_last`` was removed (R2-5).
     - ``estimates``: reset mid-load, the tail rejected and flagged, then a
       complete load used.
   * - DR-9
     - With no chunk configured the taps come out zero, so every output is
       zero and no status is set.
     - medium
     - Identity taps and ``STATUS.SINGULAR`` when no chunk counts or a pivot
       is below the limit.
     - ``identity``: zero chunks, and a singular Gram matrix with no loading.
   * - DR-10
     - The sweep advances only on the registered ready. A demapper that
       raises ready only after it sees ``dm_valid`` waits forever.
     - medium
     - The sweep advances when the registered ready is high or ``dm_valid``
       is low.
     - ``late_ready``

Lesser points of the first review, also fixed: the lanes' tap copies switch
with a slot tag that travels with the data (``workload`` sweeps back to back,
``backpressure`` after stalls); chunk starts above 3,164 are skipped and
flagged (``identity``, range case); the configuration holding registers have
no reset, so a one-sided reset during a transfer leaves a consistent set
(``core_reset``, ``fabric_reset``); the ten-cycle limit counts from the read
of y(k+1); both layers of a symbol use the estimate half chosen when its slot
starts filling; the flow's SDC leaves ``scan_en`` free. The IR limit stays
whole for the block, which is one level, measured from its M9 supply pins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - After a core reset in mid-traffic the layers restart at different
       symbols, and every later slot pairs layer 0 of one symbol with layer 1
       of the next, with no status. A framing error on one layer does the
       same.
     - high
     - A 4-bit symbol number per FFT port, read with ``first``. The layer
       with the older number discards its symbol until the numbers match,
       and ``STATUS.LAYER_ALIGN`` is set.
     - ``realign``
   * - R2-2
     - An asynchronously asserted reset changes ``fftN_ready``, ``est_ready``
       and ``dm_valid`` inside the neighbours' setup window, which the output
       delay checks do not cover.
     - high
     - ``rst_n`` is synchronized for assertion as well as release, and the
       port gates are driven from the synchronizer's last flop, so every
       change is timed as an output.
     - ``core_reset`` (ready and valid change only at clock edges); port
       budgets of ``fftN_ready``, ``est_ready`` and ``dm_valid`` in sign-off
       timing.
   * - R2-3
     - Chunk positions and estimates take effect at different symbols, so a
       symbol combines new positions with old estimates and its taps are
       wrong without a flag.
     - high
     - A committed configuration is bound to the next complete estimate
       load. A slot takes both from the half it binds when it starts filling.
     - ``estimates`` (switch case)
   * - R2-4
     - A new estimate load can overwrite a half that a slot still needs for
       its Gram accumulation.
     - high
     - A half is reserved from load completion until it is superseded and
       every slot bound to it has been read. ``est_ready`` stays low while no
       half is free.
     - ``estimates``: a load offered while both halves are in use is held
       off.
   * - R2-5
     - The first complete estimate load after a core reset is dropped by the
       rule that discards words up to the next ``est_last``, so symbols go
       out uncorrected until the following load.
     - medium
     - The rule is removed. The reset clears the word count, and the
       128-word check rejects the tail of a cut load.
     - ``estimates``: the first complete load after a reset is used.

Found in verification
---------------------

These faults were found by the testbench after the RTL was written. Each
fix changed the plan, and the changed part was worked through again against
the cases above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V-1
     - A configuration committed while the core is in reset is dropped when
       the commit lands between two resends, and ``CTRL.COMMIT`` reads 0, so
       software cannot see it.
     - high
     - Four-phase crossings with a reset on each side, and a commit written
       while the crossing is busy is held until it is free.
     - ``core_reset``, commits at four ``hclk`` phases
   * - V-2
     - The crossings' request toggles had no reset, so a four-state
       simulation kept ``fftN_ready`` and ``est_ready`` at X after reset.
     - medium
     - Every handshake flop resets with its own domain. The holding registers
       still have none.
     - tests/xprop
   * - V-3
     - With ready held low over the last beats for longer than a refill and
       a solve, the next symbol's solve replaced the slot's taps before the
       last output took them, so out(3167) was wrong.
     - high
     - Each lane keeps a third tap set and moves a slot's old taps there when
       they are replaced while that slot's symbol is still being output.
     - ``slot_release`` with 9 held beats

Release 1.2 review
------------------

The plan of the saturation count (specification, section Saturation count,
and the ``SATURATED`` register of the interface manual) was reviewed before
the change was written, against the requirements and the interface manual
alone. Cases worked through: a symbol with no saturation, one saturated on
every subcarrier, a core reset alone and a fabric reset alone in mid-symbol,
a read in the first cycle after each reset ends, and a read that meets the
snapshot update. Each finding was fixed in the plan before the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E-1
     - The plan loaded the fabric's count from the symbol count, so five
       clean symbols would read a count of 5 and a fully saturated one 1.
     - medium
     - The fabric's count is loaded from the count's snapshot, in the edge
       that loads the symbol count, and is cleared by ``hresetn``.
     - ``saturation`` and ``workload``: ``SATURATED`` after each symbol
       against the model's count
   * - E-2
     - The manual bounded the update only loosely, gave no rule for the
       first read after either reset, and read as if the value could not
       change while the core is in reset.
     - medium
     - The manual states the first read after each reset (zero for 16
       ``hclk`` cycles after ``hresetn``, the pre-reset pair after
       ``rst_n``) and that a snapshot taken before a core reset can still
       arrive during it.
     - ``core_reset`` and ``fabric_reset``: reads during each reset and in
       the first cycle after it ends
   * - E-3
     - The pairing of ``SATURATED.SYMBOL`` with ``SYMBOL_COUNT`` "read in the
       same cycle" cannot be observed, since one transfer reads one
       register, and two reads can straddle an update.
     - low
     - The manual says that both copies are loaded in one edge, that two
       reads can straddle an update, and that ``SATURATED`` alone gives a
       matched pair.
     - ``saturated_read``: back-to-back reads of ``SATURATED`` while symbols
       complete, each a pair of the model
   * - E-4
     - "Saturated" was not defined at the rails, so a part that rounds to
       2047 and one that is clipped to 2047 give the same output but not
       the same count.
     - low
     - Saturated means a rounded value outside -2048 to 2047 before
       clipping, flagged per subcarrier by the lane and the model.
     - model tests of the flag at the rails
   * - E-5
     - A count register held with the beat and counters enabled by every
       transfer would load the ready-to-enable net.
     - low
     - The count adds beats as they enter the output register and takes
       ``ready_q`` only through the last-beat transfer that advances the
       symbol count.
     - ready-path check and sign-off timing on the ECO's database
   * - E-6
     - The new bus from ``clk`` to ``hclk`` could be left unconstrained or
       timed as a synchronous path if the constraints named the snapshot
       registers.
     - low
     - None needed: the constraints bound every path between the two clocks
       by clock, and the qualified crossing names ``u_status_cdc.snapshot_*``.
     - sign-off crossings and timing on the ECO's database
   * - E-7
     - The plan gave 53 flops, which held at one lane only.
     - low
     - Four 13-bit registers, 52 flops at either lane count.
     - the ECO's run record (registers added)

