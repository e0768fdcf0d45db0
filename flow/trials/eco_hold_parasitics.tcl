# Trace, not called by the flow: the parasitics that the ECO stage's hold
# repair times the nets of two ends with, against the extracted ones, net by
# net, and what the repair does on those nets. It reads a routed database and
# its extraction as the stage's session does and runs the stage's repair, or
# with PNC_HOLD=eco_hold the procedure of flow/scripts/eco_hold.tcl. Run
# through ORFS:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch> \
#       RTL_DIR=rtl NUM_CORES=2 run RUN_SCRIPT=flow/trials/eco_hold_parasitics.tcl \
#       PNC_ODB=<database> PNC_SPEF=<its extraction> [PNC_HOLD=eco_hold]
# PNC_HOLD_ARGS adds arguments to the flow-mode call of that procedure,
# PNC_AFTER=1 legalizes the new cells and times them on estimates, and
# PNC_DEBUG=1 turns on the repair's and the estimator's debug messages.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl
source $::env(PNC_FLOW_DIR)/scripts/eco_hold.tcl

eco_read_parasitics $::env(PNC_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
eco_mode flow
remove_fillers
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
}
global_route -start_incremental

set ends {u_buf_l0_s0_odd.u_macro/wd_in[3] {u_ingress0.sample_valid$_SDFF_PN0_/D}}

# nets on the worst hold path to each end
proc captured {args} {
    sta::redirect_string_begin
    {*}$args
    return [sta::redirect_string_end]
}

proc path_nets {end} {
    set text [captured report_checks -path_delay min -corner fast -to [get_pins $end] \
        -fields {net} -format full -digits 2]
    set nets {}
    foreach {match name} [regexp -all -inline {(\S+) \(net\)} $text] {
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    return $nets
}

proc report_ends {stage} {
    foreach end $::ends {
        report_checks -path_delay min -corner fast -to [get_pins $end] \
            -format full_clock_expanded -fields {cap slew} -digits 2
        set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -corner fast] 0]
        puts [format "eco_hold_parasitics: %s %s hold %.2f ps" $stage $end [get_property $path slack]]
    }
}

proc report_path_nets {stage nets} {
    foreach name $nets {
        foreach corner {fast slow} {
            set text [captured report_net -scene $corner -digits 3 $name]
            set pin_cap ""
            set wire_cap ""
            regexp {Pin capacitance:\s*(\S+)} $text -> pin_cap
            regexp {Wire capacitance:\s*(\S+)} $text -> wire_cap
            puts "eco_hold_parasitics: $stage net $name $corner pin cap $pin_cap wire cap $wire_cap"
        }
    }
}

set nets {}
foreach end $ends {
    foreach name [path_nets $end] {
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
}
report_ends before
report_path_nets before $nets
report_net -scene fast -digits 3 _008728_
report_parasitic_annotation

if {[info exists ::env(PNC_DEBUG)]} {
    set_debug_level RSZ repair_hold 3
    set_debug_level RSZ journal 1
    set_debug_level EST estimate_parasitics 2
    set_debug_level EST odb 1
}
# flow mode then shift mode, as the stage repairs
if {[info exists ::env(PNC_HOLD)] && $::env(PNC_HOLD) eq "eco_hold"} {
    set extra [expr {[info exists ::env(PNC_HOLD_ARGS)] ? $::env(PNC_HOLD_ARGS) : {}}]
    eco_repair_hold 15 -verbose {*}$extra
    eco_mode shift
    eco_repair_hold 15 -allow_setup_violations -verbose
} else {
    repair_timing -hold -hold_margin 15 -verbose
    eco_mode shift
    repair_timing -hold -hold_margin 15 -allow_setup_violations -verbose
}
eco_mode flow
foreach module {RSZ EST} group {repair_hold estimate_parasitics} {
    set_debug_level $module $group 0
}

report_ends after
foreach end $ends {
    foreach name [path_nets $end] {
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
}
report_path_nets after $nets
report_net -scene fast -digits 3 _008728_
report_parasitic_annotation

# Hold after legalizing the new cells, with every net that a new cell joins
# estimated from its Steiner tree and every other net extracted.
# The extraction is read again without those nets, from a copy that leaves
# out their sections.
proc spef_without {input output nets} {
    set skip {}
    foreach name $nets {
        dict set skip [string map {\\ {}} $name] 1
    }
    set names {}
    set in [open $input]
    set out [open $output w]
    set keep 1
    set mapping 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set mapping 1
        } elseif {$mapping && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
            dict set names $index [string map {\\ {}} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
            set mapping 0
            if {[dict exists $names $net]} {
                set net [dict get $names $net]
            }
            set net [string map {\\ {}} $net]
            set keep [expr {![dict exists $skip $net]}]
        }
        if {$keep} {
            puts $out $line
        }
        if {!$keep && [string match {\*END*} $line]} {
            set keep 1
        }
    }
    close $in
    close $out
}

if {[info exists ::env(PNC_AFTER)]} {
    set added {}
    set changed_nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            continue
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $changed_nets [$net getName]] < 0} {
                lappend changed_nets [$net getName]
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    puts "eco_hold_parasitics: [llength $added] cells added, [llength $changed_nets] nets joined by them"
    set kept $::env(RESULTS_DIR)/eco_hold_kept.spef
    spef_without $::env(PNC_SPEF) $kept $changed_nets
    # read_spef drops every estimate, so the new nets are estimated after it
    estimate_parasitics -placement
    eco_read_parasitics $kept
    foreach name $changed_nets {
        est::estimate_parasitic_net [get_nets $name]
    }
    report_ends estimated
    report_path_nets estimated $nets
    foreach corner $::env(CORNERS) {
        puts [format "eco_hold_parasitics: estimated flow %s hold %.2f ps setup %.2f ps" $corner \
            [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}] \
            [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]]
    }
    eco_mode shift
    puts [format "eco_hold_parasitics: estimated shift fast hold %.2f ps" \
        [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]]
    eco_mode flow
    report_checks -path_delay min -corner fast -format end -group_path_count 10
    report_checks -path_delay max -corner slow -fields {cap slew} -digits 2
}
