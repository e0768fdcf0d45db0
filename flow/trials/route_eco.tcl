# Trial, not called by the flow (run eco-3): the ECO in the routing stage's
# own session, after its detailed_route, so that the router's second call
# is the in-session incremental one. It always repairs hold to 10 ps in
# the flow mode and the shift view. Run as the routing stage with
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... do-5_2_route \
#       POST_DETAIL_ROUTE_TCL=flow/trials/route_eco.tcl
# on a build folder that holds 5_1_grt.odb. ORFS sources the hook inside a
# proc, so globals are named with ::.
write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set ::eco_block [ord::get_db_block]
set ::eco_tech [ord::get_db_tech]
set ::eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set ::cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
define_process_corner -ext_model_index 0 X

proc eco_extract {} {
    set kept {}
    foreach {layer ohms} $::cut_ohms {
        set cut [$::eco_tech findLayer $layer]
        lappend kept $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {cut ohms} $kept {
        $cut setResistance $ohms
    }
    write_spef $::eco_spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::eco_spef
    }
}
proc eco_mode {mode} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports {scan_en test_mode}]
    } else {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
}
proc eco_figures {stage} {
    foreach mode {flow shift} {
        eco_mode $mode
        foreach corner $::env(CORNERS) {
            set scene [sta::find_scene $corner]
            puts [format "eco %s: %s %s setup %.1f ps hold %.1f ps" $stage $mode $corner \
                [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
                [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
        }
    }
    eco_mode flow
}

set_propagated_clock [all_clocks]
eco_extract
eco_figures before
set insts_before [llength [$::eco_block getInsts]]
set ::eco_locked {}
foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend ::eco_locked $inst
    }
}
global_route -start_incremental
eco_mode flow
repair_timing -hold -hold_margin 10 -verbose
eco_mode shift
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose
eco_mode flow
foreach inst $::eco_locked {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $::eco_locked {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
puts "eco: [expr {[llength [$::eco_block getInsts]] - $insts_before}] cells added"
global_route -end_incremental -allow_congestion
detailed_route {*}$::all_args
puts "eco: router violations [detailed_route_num_drvs]"
eco_extract
eco_figures after
