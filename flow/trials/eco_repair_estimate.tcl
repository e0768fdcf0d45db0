# Trace, not called by the flow (run route-7): how the ECO stage's hold
# repair times two ends that it counted as repaired without buffering them.
# The session extracts the database, reads the stage's constraints in its
# flow mode, reports the worst hold path to each end at FF, runs the stage's
# repair and reports them again. Run as the stage runs, through ORFS:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> \
#       RTL_DIR=rtl run RUN_SCRIPT=flow/trials/eco_repair_estimate.tcl \
#       PNC_ODB=<route-7's 5_2_route.odb> PNC_SPEF=<scratch>/trace.spef
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl
eco_extract $::env(PNC_SPEF)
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
global_route -start_incremental
repair_timing -hold -hold_margin 15 -verbose
report_ends after
