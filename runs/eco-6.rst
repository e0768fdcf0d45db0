eco-6: why the hold repair counts two short ends as repaired
=============================================================

The ECO stage repairs hold on the routed database after reading its
extraction for both corners. In every pass since run route-7 two ends,
``u_buf_l0_s0_odd.u_macro/wd_in[3]`` and ``u_ingress0.sample_valid``, were
counted repaired at +29 ps and stayed at +6.4 and +6.6 ps at FF. This run
traces the parasitics of the nets on their paths through the repair, net by
net, with ``flow/trials/eco_hold_parasitics.tcl``. Every session read route-11's
pass-1 output (``5_2_eco_1.odb``) and its extraction (``5_2_eco.spef``), the
inputs of route-11's second pass, at 2 threads. The ends start at +6.37 and
+6.62 ps there, as in that pass.

Cause
-----

The repair's Tcl command sets the parasitics source itself. On a routed
database ``repair_timing`` runs ``est::set_parasitics_src detailed_routing``
(``info body repair_timing`` on the installed OpenROAD), and with that source
the estimator re-estimates every net whose pins change from the incremental
global route. The debug messages of ``RSZ repair_hold``, ``RSZ journal`` and
``EST estimate_parasitics`` show the sequence on the first end:

.. code-block:: text

   [DEBUG RSZ-repair_hold]  u_buf_l0_s0_odd.request_wdata[3]$_DFF_P_/QN hold_slack=6.371/7.316 setup_slack=552.135/554.574 fanouts=1
   [DEBUG RSZ-journal] journal begin
   [DEBUG RSZ-repair_hold]  insert hold9777
   [DEBUG EST-estimate_parasitics] net _008728_ para is estimated for GR or DR
   [DEBUG RSZ-journal] journal restore starts >>>
   [DEBUG EST-odb] inDbNetDestroy net9776
   [DEBUG EST-estimate_parasitics] net _008728_ para is estimated for GR or DR
   [DEBUG RSZ-journal] journal restore ends <<<

The repair tries a hold buffer on the launch register's ``QN`` net
``_008728_`` and takes it back. The journal restores the netlist, and its
callbacks mark the net invalid again, so the net is estimated once more from
its global route. Parasitics are not part of the journal, so the extracted
values never come back. The same happened to the first five ends of the
pass (nets ``_008728_``, ``fft0_valid``, ``fft0_symbol[0]``, ``fft0_first`` and
``_008719_``). The repair then times the two ends on the estimates and drops
them from its list.

.. list-table::
   :header-rows: 1

   * - Net (wire capacitance at FF)
     - Extracted
     - Inside the repair, after the buffer is taken back
   * - ``_008728_`` (``QN`` to ``_084222_/A`` and a scan input)
     - 8.679 fF
     - 15.516 fF
   * - ``fft0_valid`` (port to ``input232``)
     - 13.477 fF
     - 26.424 fF
   * - ``u_buf_l0_s0_odd.request_wdata[3]``, ``net231``, ``_015786_``
     - 1.737, 0.244, 0.152 fF
     - unchanged

The 6.8 fF of ``_008728_`` is therefore the global-route estimate against
the extraction, on a net whose pins are the same as before. The source given
before the repair makes no difference because the command replaces it, which
is why run eco-5's two forms agreed. That run's global-route form also had
no estimates left to time with, since ``read_spef`` drops every estimate of
the session (seen here: nets estimated before ``read_spef`` come out with no
wire). The taken-back buffers were most likely rejected by the repair's slew
test, which compares the driver's slew on the estimate with its slew on the
extraction, since the setup test cannot fire at a 0 ps setup margin with
setup at +22.2 ps. Each take-back also resets the repair's buffer count, so
``RSZ-0032`` reported 14 where 15 cells were added (as in route-11's second
pass).

Fix
---

``flow/scripts/eco_hold.tcl`` holds ``eco_repair_hold margin ?args?``. It
calls ``repair_timing -hold -hold_margin margin args`` with the parasitics
source left unset: for the length of the call ``design_is_routed`` answers 0,
so the command does not pick ``detailed_routing``. With no source the
estimator invalidates nothing and every net keeps its extraction, and the
repair warns ``EST-0027`` as ``repair_design`` already does in the stage. The
procedure stops with an error if a source is already set in the session.
Another ECO script calls it in place of the stage's two lines:

.. code-block:: tcl

   source $::env(PNC_FLOW_DIR)/scripts/eco_hold.tcl
   eco_repair_hold $repair_margin -setup_margin 60 -verbose
   eco_mode shift
   eco_repair_hold $repair_margin -allow_setup_violations -verbose
   eco_mode flow

Note that the nets of a new buffer carry pin capacitance only until the next
extraction. The buffer's delay is underestimated, which errs towards more
hold, but the repair's setup test does not see the buffer's wire either. In
the form without a setup margin, hold buffer ``hold9779`` was put between the
port ``fft0_valid`` and ``input232`` and drives 12.98 fF once estimated,
which leaves ``fft0_valid`` to ``u_ingress0.count[11]`` at -51.1 ps at SS.
A setup margin must be given to cover the missing wire. With
``-setup_margin 60`` in the flow-mode call, that buffer was not made, the
repair buffered ``sample_valid`` further along its path, and setup at SS
stayed at +22.24 ps on estimates.

Figures
-------

"Estimated" is after legalizing the new cells (the stage's
``detailed_placement`` with every other cell locked): the extraction for
every net that no new cell joins, read from a copy without the others, and
a Steiner-tree estimate from ``setRC.tcl`` for the nets the new cells join.
No routed database was extracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - stage's repair
     - ``eco_repair_hold``
     - ``eco_repair_hold``, ``-setup_margin 60``
   * - ends under 15 ps; buffers tried, taken back
     - 22; 20, 5
     - 22; 27, 0
     - 22; 24, 0
   * - cells added (flow and shift mode)
     - 15
     - 27
     - 24
   * - ``wd_in[3]``, ``sample_valid`` as the repair times them
     - +29.08, +29.14 ps
     - +24.08, +19.72 ps
     - +24.08, +17.75 ps
   * - ``wd_in[3]``, ``sample_valid``, estimated
     - +6.37, +6.62 ps
     - +32.95, +53.29 ps
     - +32.95, +18.35 ps
   * - estimated hold FF flow / shift, hold SS
     - +6.37 / +6.62, +17.54 ps
     - +15.01 / +15.01, +36.14 ps
     - +15.01 / +15.01, +36.14 ps
   * - estimated setup SS
     - +22.24 ps
     - -51.12 ps
     - +22.24 ps (``est_valid``, as before)

Each session took 1.5 to 4.7 min and peaked at 2.5 to 3.1 GB of resident
memory. A first session with the setup margin broke off after the repair,
because the trial file was edited while it ran, and was run again.

What was not checked
--------------------

The repaired databases were neither routed nor extracted, because the
stage's router session needs about 27 GB. The hold and setup figures after
the fix are therefore estimates on the new nets. The Steiner estimate is
heavier than the extraction on these nets (the global-route estimate was
1.8 to 2 times the extraction on the two nets above), so the estimated hold
gain is likely optimistic and the setup loss pessimistic. The stage's first
pass on the router's database (``5_2_route_pre_eco.odb``) and its
``repair_design`` ahead of the repair were not rerun. The reason the five
buffers were taken back is inferred, since the repair does not print it.
OpenROAD's source was read from the public repository, not from the
installed build, and only the command's Tcl body was checked on the
installed ``openroad``. The 60 ps setup margin was tried once and not
derived. ``eco_repair_hold`` is not yet called by the stage.
