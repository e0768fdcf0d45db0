# Trace, not called by the flow (run route-7): how the ECO stage's hold
# repair times two ends that it counted as repaired without buffering them.
# The session extracts the database, reads the stage's constraints in its
# flow mode, reports the worst hold path to each end at FF, runs the stage's
# repair and reports them again. Run as the stage runs, through ORFS:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> \
#       RTL_DIR=rtl run RUN_SCRIPT=flow/trials/eco_repair_estimate.tcl \
#       PNC_ODB=<route-7's 5_2_route.odb> PNC_SPEF=<scratch>/trace.spef
# With PNC_ESTIMATE=global_routing every net is first estimated from the
# global route (the routing stage's guides), and the extracted parasitics
# then replace the estimates, so that the global route is the source of
# estimates for the nets the repair changes; without it the session has no
# source, as the stage has (EST-0027 in route-7's log). Both forms ran on
# route-7's ECO output and gave the same figures (run eco-5).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl
eco_extract $::env(PNC_SPEF)
global_route -start_incremental
if {[info exists ::env(PNC_ESTIMATE)] && $::env(PNC_ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
}
eco_read_parasitics $::env(PNC_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
eco_mode flow

set ends {u_buf_l0_s0_odd.u_macro/wd_in[3] {u_ingress0.sample_valid$_SDFF_PN0_/D}}
proc report_ends {stage} {
    foreach end $::ends {
        report_checks -path_delay min -corner fast -to [get_pins $end] \
            -format full_clock_expanded -fields {cap slew} -digits 2
        set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -corner fast] 0]
        puts [format "eco_repair_estimate: %s %s hold %.2f ps" $stage $end [get_property $path slack]]
    }
}
report_ends before
repair_timing -hold -hold_margin 15 -verbose
report_ends after
# the pins of the launch register's QN net, which the repair did not change
set qn [get_full_name [get_nets -of_objects [get_pins {u_buf_l0_s0_odd.request_wdata[3]$_DFF_P_/QN}]]]
foreach iterm [[[ord::get_db_block] findNet $qn] getITerms] {
    set inst [$iterm getInst]
    puts "eco_repair_estimate: net $qn pin [$inst getName]/[[$iterm getMTerm] getName] at [$inst getLocation]"
}
