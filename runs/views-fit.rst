views-fit: timing models fitted to the database, on release 1.1
================================================================

The views were written from release 1.1's final database (route-11, SHA-1
``cb7f31adf3d0``, copied into the build folder with its GDS) with
``make -o final views`` and read back with ``make views-check``, each corner
in sessions of its own.

Causes
------

The models were written from the func hand-off constraints without driving
cells, one corner a session, so those two traps were already avoided. Three
causes were left, all in ``write_timing_model``:

* It takes the derates aside while it times the block, so every arc lacks
  the 5% late derate on the data and the 5% early derate on the tree, or the
  reverse for hold. The inputs gained 12.7 to 45.2 ps of setup and hold
  slack at SS this way.
* It writes one clock-to-output arc, from the latest arrival, and hold at an
  output reads that arc too. The AHB-Lite outputs gained up to 401.6 ps of
  hold at SS.
* Its setup arcs subtract the clock's latency to each register. The bound
  on ``rst_n`` ignores clock latency on the database but not through the
  model, so ``rst_n`` gained 327.7 ps, about the early insertion delay.

The read-back timed the model with the top's derates, which hid most of
the outputs' setup excess (route-6: 4.3 ps on the AHB-Lite outputs, against
53.0 ps with the model's own delays at 1). It printed the differences of
each group and failed on none.

Change
------

``flow/views/fit_model.tcl`` reads the unfitted model at a small top with the
func hand-off constraints and the model's own delays held at derate 1. It
moves the arcs of each port by what the port's worst setup or hold slack
exceeds the database's, plus 0.05 ps. A clocked output gets a second arc,
earlier by the hold move, and both arcs carry a condition that always
holds, because OpenSTA gives two arcs of the same pins and type one model
and disables an arc without a condition beside one with a condition. The
read-back now compares every port's worst setup and hold slack to a
hundredth of a picosecond and fails on any port with more slack through the
model.

.. code-block:: text

   views: ss model setup moved at 229 ports, most 327.73 ps at rst_n
   views: ss model hold moved at 228 ports, most 611.31 ps at hrdata[8]
   views: ff model setup moved at 229 ports, most 219.40 ps at rst_n
   views: ff model hold moved at 228 ports, most 324.80 ps at hrdata[8]

Read-back
---------

The former ``write_model.tcl`` was run again on the same database and
constraints. Its models equal the unfitted ones byte for byte, and the new
read-back failed on them at both corners:

.. code-block:: text

   views-check: 457 port figures with more slack through the SS model than on the database
   Error: check_abstract.tcl, 158 views-check: more slack through the model at 457 port figures, up to 611.26 ps (hrdata[8] hold, hrdata[9] hold, hrdata[10] hold)
   views-check: 457 port figures with more slack through the FF model than on the database
   Error: check_abstract.tcl, 158 views-check: more slack through the model at 457 port figures, up to 324.75 ps (hrdata[8] hold, hrdata[3] hold, hrdata[10] hold)

The fitted models passed, with every other view:

.. code-block:: text

   views-check: 0 port figures with more slack through the SS model than on the database
   views-check: 0 port figures with more slack through the FF model than on the database
   views-check: every view read back

.. list-table:: Worst slack through the model less the database's, func mode, ps
   :header-rows: 1

   * - Ports
     - Setup SS, former
     - Setup SS, fitted
     - Hold SS, former
     - Hold SS, fitted
     - Setup FF, former
     - Setup FF, fitted
     - Hold FF, former
     - Hold FF, fitted
   * - FFT inputs
     - +38.1
     - -0.1
     - +23.8
     - -0.1
     - +16.4
     - -0.1
     - +16.3
     - -0.1
   * - ready outputs
     - +47.0
     - 0.0
     - +209.8
     - 0.0
     - +31.7
     - -0.1
     - +138.0
     - 0.0
   * - estimate inputs
     - +25.1
     - 0.0
     - +24.9
     - 0.0
     - +14.0
     - -0.1
     - +13.0
     - -0.1
   * - ``dm_ready``
     - +24.6
     - 0.0
     - +23.9
     - 0.0
     - +14.8
     - -0.1
     - +13.8
     - -0.1
   * - demapper outputs
     - +37.1
     - 0.0
     - +33.6
     - 0.0
     - +21.5
     - 0.0
     - +21.2
     - -0.1
   * - AHB-Lite inputs
     - +45.2
     - -0.1
     - +12.7
     - 0.0
     - +30.2
     - 0.0
     - +3.8
     - -0.1
   * - AHB-Lite outputs
     - +53.0
     - -0.1
     - +401.6
     - -0.1
     - +25.9
     - 0.0
     - +203.1
     - -0.1
   * - ``rst_n``
     - +327.7
     - -0.1
     - none
     - none
     - +219.4
     - 0.0
     - none
     - none

Port by port, the fitted models have between 0.04 and 0.06 ps less slack
than the database at both corners. The netlist with its SPEF and the
hand-off constraints matched the database within 0.1 ps in both modes, as
before.

Not checked
-----------

The fit holds for the worst path of each port under the hand-off budgets,
loads and driving cells. A path that is not the worst of its port, or a top
that drives or loads the ports otherwise, is not covered. The scan ports
carry no arc, since the models hold the func mode only. No TT model was
written.
