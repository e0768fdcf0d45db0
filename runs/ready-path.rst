ready-path: the registered demapper ready on route-3
=====================================================

The specification requires the path from ``ready_q`` to the far banks' hold
to close at the slow corner with no timing exception. ``make ready-path``
was run on the routed database of run route-3 (``6_final.odb``, copied into
the build folder). The route-3 results hold no
``6_final.spef``, so the check extracted the layout itself with OpenRCX and
the platform's rules, as the flow's final stage does. It read the kit's SS
Liberty with both fakeram views and the committed constraints in ``func``
mode, with the clock tree propagated.

Path through the floorplan
--------------------------

``ready_q`` (``u_output.ready_q$_SDFF_PN0_``, an ``SDFHx1``) is placed at
x 149.9 um, y 3.4 um, beside the ``dm_ready`` pin in the middle of the south
edge. Its first three cells sit beside it. The fourth, a ``NAND2x1`` with
five loads, is placed 51 um further north. A ``NOR2`` and an ``INVx4`` for
each layer group, all near x 129 um, y 65 um, then drive the two wide
buffers of the freeze: ``place4818`` (``BUFx5``, 47 loads) at x 89 um for
the west banks and ``place4819`` (``BUFx6f``, 48 loads) at x 212 um for the
east banks, both at the foot of the bank row. From there each bank's hold
reaches its clock gate and, through the hold multiplexer, the macro's
``ce_in``, ``we_in`` and ``addr_in`` pins at the south end of the macro.

The far banks are the outer macros of the row. ``u_buf_l0_s0_even`` spans
x 1.1 to 21.4 um and ``u_buf_l1_s1_odd`` x 281.6 to 301.9 um, both from
y 65.8 um to the north edge. Their address pins are about 210 um from
``ready_q``, Manhattan. Note that the west bank's hold multiplexer for the
address is placed at x 73 um, y 62 um, under the neighbouring pair, so its
last buffer drives about 50 um of wire back to the macro. Its clock gate
sits at x 82 um, y 137 um, in the channel of that pair, not in its own.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Cells after ``ready_q``
     - Pin to pin (um)
     - Span (um)
     - Setup (ps)
     - Hold (ps)
   * - ``u_buf_l0_s0_even.u_macro/addr_in[3]``
     - 14
     - 230.0
     - 211.6
     - +81.5
     - +316.5
   * - ``u_buf_l0_s0_even.u_gate.u_icg/ENA``
     - 7
     - 210.7
     - 201.8
     - +128.0
     - +496.3
   * - ``u_buf_l1_s1_odd.u_macro/addr_in[7]``
     - 14
     - 262.8
     - 207.7
     - +105.8
     - +367.1
   * - ``u_buf_l1_s1_odd.u_gate.u_icg/ENA``
     - 7
     - 251.6
     - 205.2
     - +121.4
     - +520.9
   * - ``dm_ready`` to ``ready_q``
     - 
     - 
     - 
     - +149.8
     - +77.0

Pin to pin adds the Manhattan distance from each driver to the next load
along the worst setup path, and span is the distance from ``ready_q`` to the
endpoint. Hold is at SS.

Results
-------

Every one of the 171 endpoints of ``ready_q`` is timed for setup and hold
with positive slack, and no exception touches the paths. The worst setup
path ends at the west far bank's address. Of its 789 ps from the clock pin of
``ready_q`` to the macro pin, 88 ps are the clock-to-output of the ``x1``
flop and 131 ps are four hold buffers from the flow's hold repair. At SS
these pins keep more than 300 ps of hold slack, so the buffers are there for
the fast corner. The macros' clock arrives 32 ps after that of ``ready_q``,
which the path gains.

.. code-block:: text

   input: dm_ready to u_output.ready_q$_SDFF_PN0_/D, setup +149.8 ps, hold +77.0 ps
   unit                 kind         ends  setup ps   hold ps  stages  path um  span um  worst setup endpoint
   u_buf_l0_s0_even     macro          13     +81.5    +313.4      14    230.0    211.6  u_buf_l0_s0_even.u_macro/addr_in[3]
   u_buf_l0_s0_even     clock gate      1    +128.0    +496.3       7    210.7    201.8  u_buf_l0_s0_even.u_gate.u_icg/ENA
   u_buf_l1_s1_odd      macro          13    +105.8    +367.1      14    262.8    207.7  u_buf_l1_s1_odd.u_macro/addr_in[7]
   u_buf_l1_s1_odd      clock gate      1    +121.4    +520.9       7    251.6    205.2  u_buf_l1_s1_odd.u_gate.u_icg/ENA
   u_est_load           scan link       1    +732.7     +54.6       0     22.0     22.0  u_est_load.copy_loading[1][9]$_DFFE_PP_/SI
   u_output             register       33    +150.2    +201.6      17    144.8    116.3  u_output.symbol_count[24]$_SDFFE_PN0P_/D
   u_slot_ctrl          register       22    +179.6    +213.8      16    105.9     81.9  u_slot_ctrl.half_valid_q[0]$_SDFF_PN0_/D
   lanes[0]             clock gate      1    +332.0    +373.5       4     70.3     49.9  lanes[0].u_lane.u_gate.u_icg/ENA
   far bank u_buf_l0_s0_even: 14 endpoints, setup +81.5 ps, hold +313.4 ps
   far bank u_buf_l1_s1_odd: 14 endpoints, setup +105.8 ps, hold +367.1 ps
   exceptions: none on these paths
   READY PATH PASS: 171 endpoints, worst setup +81.5 ps, worst hold +54.6 ps, 0 failures

Each of the eight banks has 14 endpoints (its clock gate, ``ce_in``,
``we_in`` and 11 address pins). The others are the clock gates of the lane,
the sweep control and the output unit, 33 registers of the output unit
(symbol count and status), 22 of the slot control, and one scan link. The
scan link is the ``SI`` pin of the next flop in the chain, which OpenSTA
times in functional mode too. It has the least hold margin.

Bad inputs
----------

The same database was checked against copies of the constraints with one
exception added by ``tests/bad/ready_exception.py``.

.. list-table::
   :header-rows: 1

   * - Constraints
     - Verdict
     - Failures reported
   * - as committed
     - PASS, exit 0
     - none
   * - ``max_delay``
     - FAIL, exit 2
     - the bounded setup path to the west bank's clock gate, and the
       declared maximum delay
   * - ``false_path``
     - FAIL, exit 2
     - no setup path to ``u_buf_l1_s1_odd.u_macro/ce_in``, and the declared
       false path
   * - ``multicycle``
     - FAIL, exit 2
     - the moved capture edge at the lane's clock gate, its hold miss of
       -515.5 ps, and the declared multicycle path
   * - ``case``
     - FAIL, exit 2
     - the case analysis on the sweep control's clock gate, and the endpoint
       that it cut

Route-5
-------

On route-5's final database, with the parasitics that sign-off extracted at
SS (``make ready-path READY_SPEF=build/signoff/kromeriz_pnc/parasitics/SS.spef``,
as ``make signoff`` calls it):

::

   far bank u_buf_l0_s0_even: 14 endpoints, setup +102.8 ps, hold +369.7 ps
   far bank u_buf_l1_s1_odd: 14 endpoints, setup +106.0 ps, hold +394.7 ps
   exceptions: none on these paths
   READY PATH PASS: 171 endpoints, worst setup +83.8 ps, worst hold +43.0 ps, 0 failures

The worst setup end is now ``u_slot_ctrl.state_q[0]`` (+83.8 ps, 18 stages);
the worst bank is ``u_buf_l0_s0_even`` at ``addr_in[9]`` (+102.8 ps, 10
stages over 183 um). The clock gates of the east pair of layer 1 lie 331 um
of wire from ``ready_q`` and keep 106 to 125 ps.

Route-6
-------

On route-6's final database (release 1.0), with the parasitics that
sign-off extracted at SS, as ``make signoff`` calls it:

::

   register: u_output.ready_q$_SDFF_PN0_ at x 143.1 um, y 16.1 um
   input: dm_ready to u_output.ready_q$_SDFF_PN0_/D, setup +152.5 ps, hold +81.0 ps
   far bank u_buf_l0_s0_even: 14 endpoints, setup +162.3 ps, hold +311.4 ps
   far bank u_buf_l1_s1_odd: 14 endpoints, setup +159.0 ps, hold +319.9 ps
   exceptions: none on these paths
   READY PATH PASS: 171 endpoints, worst setup +141.6 ps, worst hold +43.1 ps, 0 failures

The worst setup end is again ``u_slot_ctrl.state_q[0]`` (+141.6 ps, 18
stages, 125 um of wire). The far banks' worst ends are ``addr_in[9]`` of
``u_buf_l0_s0_even`` (+162.3 ps, 10 stages over 183 um) and the clock gate
of ``u_buf_l1_s1_odd`` (+159.0 ps, 8 stages over 334 um). The least hold is
the scan link into ``u_est.request_wdata[60]`` (+43.1 ps), timed in
functional mode as before.

Not run
-------

Only SS is checked here. Hold at FF and the shift mode are left to sign-off,
which passed both on route-5 and route-6. The slack was not compared path by path with
sign-off's own timing report.
