source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl

# A repair aims at 10 ps of hold in both modes at both corners, for the few
# picoseconds by which hold at the top is worse than in the block alone, and
# 5 ps higher for the new wires, which are estimated until the router has
# drawn them (run eco-3 came out 3.8 ps short of its aim).
set hold_margin 10
set repair_margin 15

proc report_figures {stage} {
    foreach mode {flow shift} {
        eco_mode $mode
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
    eco_mode flow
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
        eco_mode $mode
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
    eco_mode flow
    unset_case_analysis [get_ports test_mode]
    incr misses [sta::max_slew_violation_count]
    incr misses [sta::max_capacitance_violation_count]
    eco_mode flow
    return $misses
}

# Hold checks of either mode and corner that are met by less than the margin.
proc count_short_of {margin} {
    set short 0
    foreach mode {flow shift} {
        eco_mode $mode
        foreach corner $::env(CORNERS) {
            if {[sta::worst_slack_scene [sta::find_scene $corner] min] < $margin * 1e-12} {
                incr short
            }
        }
    }
    eco_mode flow
    return $short
}

# timing before repair, on the parasitics of the stage's first session
set spef $::env(PNC_ECO_SPEF)
eco_read_parasitics $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_figures before

set misses [count_misses]
set short [count_short_of $hold_margin]
puts "eco: $misses misses of a bar, $short hold checks under the $hold_margin ps margin on the router's database"
if {$misses == 0 && $short == 0} {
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
eco_mode flow
unset_case_analysis [get_ports test_mode]
repair_design -verbose
eco_mode flow

# hold repair, flow mode then shift mode
repair_timing -hold -hold_margin $repair_margin -verbose
# With test_mode high but the core period, the shift view shows setup misses
# that the 10 ns shift clock does not have, so setup is not guarded there.
eco_mode shift
repair_timing -hold -hold_margin $repair_margin -allow_setup_violations -verbose
eco_mode flow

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
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        incr added
        lappend changed_cells $inst
        continue
    }
    lassign [dict get $placed $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed_cells $inst
    } elseif {$location ne [$inst getLocation]} {
        incr moved
        lappend changed_cells $inst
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
# Wiring on M1 and M2 that crosses a new, resized or moved cell would sit on
# the access points the router picks for its pins, since those are chosen
# without regard to routed wires (run eco-4, fourth form: the M2 wire of net
# net5050 ran over the output pin of hold buffer hold9633, and the short
# stayed through every pass). Such nets are routed again as well.
set crossing [nets_crossing_cells $changed_cells $rerouted]
puts "eco: [llength $crossing] nets with wiring on M1 or M2 over a changed cell"
foreach name $crossing {
    mark_for_global_route [$block findNet $name]
    lappend rerouted $name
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

# Nets without wiring and with pins to join are routed as well.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [$net getTermCount] > 1 && [lsearch -exact $rerouted [$net getName]] < 0} {
        lappend rerouted [$net getName]
    }
}
puts "eco: [llength $rerouted] nets to route again, [llength $removed] removed"

# The router runs in rounds. Where a new cell sits under wiring that is held,
# its pins cannot be reached (run eco-4, first form: 18 violations left on
# M2 after 27 passes, 10 of them shorts, none cleared after the third pass).
# Freeing only the held nets that the violations named moved the shorts to
# those nets, now routed, and 12 stayed through two more rounds (run eco-4,
# third form): their neighbours' held wiring left them no room. So every
# held net with a shape on M1 to M3 within 1 um of a violation loses its
# wiring and is routed in the next round. A round that the router ends
# clean is then checked by the router's checker on the given-back wiring
# (check_routing), and the held nets named beside a routed net are freed
# too. The rounds before the last stop after 10 passes; the last has the 64
# of the flow's own routing stage, whose other arguments all share.
set window_margin 1.0
set freed {}
# PNC_ECO_ROUNDS sets fewer rounds for a trial; the flow runs four.
set rounds [expr {[info exists ::env(PNC_ECO_ROUNDS)] ? $::env(PNC_ECO_ROUNDS) : 4}]
set left {}
for {set round 1} {[llength $rerouted] && $round <= $rounds} {incr round} {
    clear_access_points
    set held [hold_wiring $rerouted]
    set held_names {}
    foreach {net wire swire guides} $held {
        dict set held_names [$net getName] 1
    }
    # After the first round the router's view of the design is rebuilt
    # from the database, with this round's nets held. Without it, the
    # second round of run route-9 routed on the view that the check had
    # built with every net ordinary, took twice as long per pass and
    # stopped with DRT-1231, a pin without access point.
    if {$round > 1} {
        pin_access
        clear_access_points
    }
    set report $::env(REPORTS_DIR)/5_2_eco_drc_$round.rpt
    set passes [expr {$round < $rounds ? 10 : 64}]
    detailed_route -output_drc $report -droute_end_iter $passes -verbose 1 -drc_report_iter_step 5
    set violations [detailed_route_num_drvs]
    set blocking {}
    if {$violations > 0} {
        set windows [violation_windows $report $window_margin]
        foreach name [concat [violation_nets $report] [held_in_windows $held $windows]] {
            if {[dict exists $held_names $name] && [lsearch -exact $blocking $name] < 0} {
                lappend blocking $name
            }
        }
    }
    release_wiring $held
    puts "eco: round $round, $passes passes, router violations $violations"
    if {$violations > 0} {
        if {$round == $rounds} {
            write_db $::env(RESULTS_DIR)/5_2_eco_failed.odb
            error "eco: the router left $violations violations, database written to 5_2_eco_failed.odb"
        }
    } else {
        set left [check_routing $round $rerouted]
        foreach marker $left {
            foreach name [lindex $marker 1] {
                if {[dict exists $held_names $name] && [lsearch -exact $blocking $name] < 0} {
                    lappend blocking $name
                }
            }
        }
        if {![llength $left] || $round == $rounds} break
    }
    puts "eco: round $round, held nets to free: [llength $blocking] ([join [lrange $blocking 0 19] { }])"
    if {![llength $blocking]} {
        # Markers that name only routed nets are the router's to clear, and
        # it found none: nothing is left that another round could change.
        if {$violations == 0} break
        continue
    }
    global_route -start_incremental
    foreach name $blocking {
        set net [$block findNet $name]
        mark_for_global_route $net
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
        lappend freed $name
    }
    global_route -end_incremental -allow_congestion
}
# Markers still naming a routed net go on to sign-off's routing check,
# which judges them; they are listed in the log.
if {[llength $left]} {
    puts "eco: [llength $left] markers of the router's checker still name a routed net"
}
set listing [open $::env(PNC_ECO_NETS) w]
puts $listing [join [lsort [concat $rerouted $removed]] \n]
close $listing
puts "eco: [llength $rerouted] nets routed again, [llength $freed] of them freed from held wiring, [llength $removed] removed"
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    design_is_routed -verbose
    write_db $::env(RESULTS_DIR)/5_2_eco_failed.odb
    error "eco: the design has unrouted nets, database written to 5_2_eco_failed.odb"
}

write_db $::env(PNC_ECO_OUT)

# timing after repair, on the database as written
set spef_after $::env(RESULTS_DIR)/5_2_eco_after.spef
eco_extract $spef_after
eco_read_parasitics $spef_after
report_figures after
