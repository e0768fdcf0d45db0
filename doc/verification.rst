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
     - the demapper withholds ready on a random quarter of cycles. The sweep
       rate must equal the ready share within one point.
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
     - zero chunks, a singular Gram matrix, no estimate, chunk starts out of
       range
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
       layer that skips a symbol, an FFT framing error
     - R2-1
   * - ``stress``
     - full-scale random samples and estimate words
     - 

The macro models in ``sim/`` give a changing value on a disabled read, so no
run can pass by relying on a macro holding its output.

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
   * - scan shift
     - ``make scan-shift``
     - every chain traced and shifted intact at 100 MHz
   * - floorplan and scan targets
     - ``scripts/check_floorplan.py``
     - utilization, outline, keep-outs, pin sides and order, macro
       orientation, chains, routing layers
