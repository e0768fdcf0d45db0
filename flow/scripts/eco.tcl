source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_dont_use $::env(DONT_USE_CELLS)

# Once a miss starts a repair, the hold margin covers the rerouted wires of
# the changed nets, which are estimated until the router has drawn them, and
# the few picoseconds by which hold at the top is worse than in the block
# alone.
set hold_margin 10
set spef $::env(RESULTS_DIR)/5_2_eco.spef

# The technology LEF gives the cuts no resistance, so they get the platform's
# via values (setRC.tcl, in ohms here) while OpenRCX runs, and lose them
# again before the database is written.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
define_process_corner -ext_model_index 0 X

proc extract_both_corners {} {
    global tech cut_ohms spef
    set kept {}
    foreach {layer ohms} $cut_ohms {
        set cut [$tech findLayer $layer]
        lappend kept $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {cut ohms} $kept {
        $cut setResistance $ohms
    }
    # extraction in the session reaches one corner only
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Sign-off's shift mode differs from the flow mode for hold only by its case
# analysis, so it is timed here by setting scan_en and test_mode to 1. The
# SDC cannot be read a second time in one session.
proc time_mode {mode} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports {scan_en test_mode}]
    } else {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
}

proc report_figures {stage} {
    foreach mode {flow shift} {
        time_mode $mode
        foreach corner $::env(CORNERS) {
            set scene [sta::find_scene $corner]
            set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
            if {$mode eq "shift"} {
                puts [format "eco %s: %s %s hold %.1f ps" $stage $mode $corner $hold]
            } else {
                set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
                puts [format "eco %s: %s %s setup %.1f ps hold %.1f ps" $stage $mode $corner $setup $hold]
            }
        }
        report_checks -path_delay min -format end -group_path_count 10
    }
    time_mode flow
    report_check_types -max_slew -max_capacitance -violators
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [list [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Misses of a bar on the extracted database: hold in either mode or setup in
# the flow mode below 0 at either corner, and slew or capacitance over the
# limits with test_mode's case lifted, as its repair below sees them.
proc count_misses {} {
    set misses 0
    foreach mode {flow shift} {
        time_mode $mode
        foreach corner $::env(CORNERS) {
            set scene [sta::find_scene $corner]
            if {[sta::worst_slack_scene $scene min] < 0} {
                incr misses
            }
            if {$mode eq "flow" && [sta::worst_slack_scene $scene max] < 0} {
                incr misses
            }
        }
    }
    time_mode flow
    unset_case_analysis [get_ports test_mode]
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    time_mode flow
    return $misses
}

# timing before repair
extract_both_corners
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_figures before

# The router cannot yet route changed nets on a database read in a new
# session (run route-6: 1.76 million violations in its first pass, breaks in
# nets it was not given, then a crash), so the stage repairs only when
# something misses a bar.
set misses [count_misses]
puts "eco: $misses misses of a bar on the router's database"
# Written from this session, the database had other shape lists on 13,531
# nets with nothing repaired (route-6; the extraction is the only step
# before this point that walks the wiring), so the router's file itself is
# what goes on.
if {$misses == 0} {
    close [open $::env(PNC_ECO_NETS) w]
    file copy -force $::env(PNC_ECO_IN) $::env(PNC_ECO_OUT)
    puts "eco: nothing to repair, the router's database goes on unchanged"
    exit
}

# state before repair
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [net_pins]
global_route -start_incremental

# Slew and capacitance are repaired ahead of hold. Once hold buffers have
# changed nets, repair_design stops on their stale global routes (RSZ-0074).
# The test_mode net to the scan port gates is constant in the flow mode and
# would be passed over, so its case analysis is lifted for this repair.
time_mode flow
unset_case_analysis [get_ports test_mode]
repair_design -verbose
time_mode flow

# hold repair, flow mode then shift mode
repair_timing -hold -hold_margin $hold_margin -verbose
# With test_mode high but the core period, the shift view shows setup misses
# that the 10 ns shift clock does not have, so setup is not guarded there.
time_mode shift
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -verbose
time_mode flow

if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -verbose
}

# Cells that kept their master and place are locked, so that only new and
# resized cells move while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    lassign [dict get $placed $name] master location status
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        continue
    }
    lassign [dict get $placed $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco: $added cells added, $resized resized, $moved moved"

# nets whose pins changed or moved lose their wires
set pins_after [net_pins]
set rerouted {}
set removed {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend rerouted $name
    }
}
dict for {name terms} $pins_before {
    if {![dict exists $pins_after $name]} {
        lappend removed $name
    }
}
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# incremental routing
global_route -end_incremental -allow_congestion
global_connect

# Nets that keep their wiring lose their guides. The router assigns tracks
# to every net that has guides and adds those segments to nets it then
# leaves alone, which shorts them against the existing wires (route-2's ECO
# saw 650,160 violations in its first pass).
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        if {[$net getTermCount] > 1 && [lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
        }
    } else {
        $net clearGuides
    }
}
set listing [open $::env(PNC_ECO_NETS) w]
puts $listing [join [lsort [concat $rerouted $removed]] \n]
close $listing
puts "eco: [llength $rerouted] nets to route again, [llength $removed] removed"
if {[llength $rerouted]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
        -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: router violations $violations"
    if {$violations > 0} {
        error "eco: the router left $violations violations"
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

write_db $::env(PNC_ECO_OUT)

# timing after repair
extract_both_corners
report_figures after
