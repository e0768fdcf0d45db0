shift-clocks: every register clocked in shift mode, on release 1.1
===================================================================

The shift constraints held ``scan_en`` high by case analysis. Every clock
gate takes ``scan_en`` as its test enable, and OpenSTA disables the rising
arc of an ``ICGx2_ASAP7_75t_L`` whose ``SE`` is constant high, so only the
falling edge reached the registers behind the 14 gates (bank wrapper
request and capture stages, sweep control, lane, output stage). Those 2,675
of the 8,622 ``clk`` registers had no active edge in shift mode. Their scan
links had no hold check, and the port budgets were counted from the mean
arrival of the other 5,947 registers. Func mode holds ``scan_en`` low, so
its fan-out to the ``SE`` pins and the gates' test enables was timed in
neither sign-off mode.

The shift constraints now leave ``scan_en`` free, as the flow's own mode
does, with its input budget of 2 ns and its bound of 8 ns that ignores clock
latency. ``make shift-clocks`` walks both trees in the database through
buffers, inverters and clock gates, and fails on any register, clock gate or
macro that its clock's active edge does not reach at SS, and on any name in
the constraints that matches nothing. The placed checks now run
``check_setup`` in shift mode too.

All figures are on release 1.1's final database (route-11, SHA-1
``cb7f31adf3d0``), rebuilt byte for byte and copied into the build folder.
Timing used the SPEF that ``make views`` extracts with OpenRCX and the
platform's rules, which holds the same values at both corners.

Check
-----

With the former constraints the check stopped on the registers behind the
gates:

.. code-block:: text

   shift clocks: clk  leaf register     5947 sinks,      0 without the clock
   shift clocks: clk  gated register    2675 sinks,   2675 without the clock
     no clock: u_buf_l1_s1_odd.request_wdata[0]$_DFF_P_/CLK (behind u_buf_l1_s1_odd.u_gate.u_icg)
   Error: shift_clocks.tcl, 134 shift clocks: 2675 sinks without their clock

With the committed constraints it passed:

.. code-block:: text

   shift clocks: clk  gated register    2675 sinks,      0 without the clock
   shift clocks: every register, clock gate and macro on the clk and hclk trees has its clock
   constraints: 0 problems in .../shift_clocks.log

A copy of the constraints that names a port ``test_enable`` beside
``test_mode`` failed on ``[WARNING STA-0366] port 'test_enable' not found``.

Shift-mode timing
-----------------

.. list-table:: Shift mode on release 1.1, worst slack in ps
   :header-rows: 1

   * - Figure
     - Former constraints
     - Committed constraints
   * - ``clk`` registers with a clock
     - 5,947
     - 8,622
   * - setup, SS
     - +611.3
     - +611.3
   * - hold, SS
     - +12.7
     - +17.7
   * - hold, FF
     - +4.4
     - +6.4
   * - hold behind the clock gates, SS and FF
     - not timed
     - +36.1 and +14.7
   * - ``scan_en`` to ``SE`` and the gates' test enables, hold at SS and FF
     - not timed
     - +55.3 and +23.2
   * - ``scan_en`` endpoints
     - 0
     - 9,544

No path misses setup or hold at either corner. The worst hold at FF is now
the path from ``u_buf_l0_s0_odd.request_wdata[3]`` to the macro's
``wd_in[3]``, behind the bank's clock gate, the same path that binds in
func mode:

.. code-block:: text

   u_buf_l0_s0_odd.u_macro/wd_in[3] (fakeram7_2048x39)  286.35  292.71    6.37 (MET)
   u_ingress0.sample_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  254.16  260.82    6.66 (MET)

The FFT input path to ``u_ingress0.sample_valid`` gains 2.3 ps of hold at FF,
because its budget now counts from the mean of all 8,622 registers. The hand-off
shift constraints take the func mode's insertion delays (371.7 ps late and
320.2 ps early for ``clk`` at SS), and their read-back passed at SS and FF.

Not checked
-----------

Sign-off was not run with the new constraints, so its own figures and its
judgement of the ``scan_en`` bound in shift mode are not known. The figures
above come from OpenRCX, and sign-off extracts the layout itself (it gave
+6.4 ps of hold at FF in shift mode on route-10, with the former
constraints). TT was not timed.
