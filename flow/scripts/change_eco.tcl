# The ECO stage of flow/scripts/eco.tcl, with its two hold repairs run by
# eco_repair_hold, so that the nets the repair leaves alone keep their
# extraction (run eco-6). It runs the flow's closing pass and the passes of
# release 1.2's change.
source $::env(PNC_FLOW_DIR)/scripts/eco_hold.tcl

# The new buffers' wires are unseen by the setup guard until the next
# extraction, so the flow mode's repair keeps 60 ps of setup (run eco-6:
# without it, setup at SS fell to -51.1 ps on estimates).
set ::change_setup_margin 60

# A closing pass is one given the earlier passes' net lists (PNC_ECO_OWN).
# The first two passes repair on estimates for wires not yet drawn, and a
# later pass sees them routed; the closing passes' repair is what sign-off
# judges, so they aim past the bars.
set ::change_closing_pass [expr {[info exists ::env(PNC_ECO_OWN)] && [string trim $::env(PNC_ECO_OWN)] ne ""}]

# The stage's extraction and sign-off's differ by a few per cent on long
# nets (change-3: a pin at 320 ps in the stage's view was 330.4 ps at
# sign-off), so a closing pass repairs slew and capacitance with a 10%
# margin.
rename repair_design stage_repair_design
proc repair_design {args} {
    if {$::change_closing_pass} {
        clock_leaf_repair
        return [stage_repair_design -slew_margin 10 -cap_margin 10 {*}$args]
    }
    return [stage_repair_design {*}$args]
}

# A closing pass counts clock leaves over the clock slew bar and the nets
# that the checker's markers name among its misses, so that it does not
# pass its database on unchanged while either is left.
source $::env(PNC_FLOW_DIR)/scripts/clock_leaf.tcl
rename sta::max_slew_violation_count stage_max_slew_violation_count
proc sta::max_slew_violation_count {args} {
    set count [stage_max_slew_violation_count {*}$args]
    if {$::change_closing_pass} {
        incr count [llength [clock_leaf_nets]]
        set input [open $::env(PNC_ECO_FREE)]
        incr count [llength [lsearch -all -inline -not -exact [split [read $input] \n] {}]]
        close $input
    }
    return $count
}

# A closing pass repairs setup to 10 ps, not 0, since the repaired cells'
# nets are routed again after it (change-3: -4.5 ps at SS after the second
# pass), and takes out no start buffer, as the frozen placement allows no
# removed start cell beyond the replaced cones.
set ::change_setup_repair_margin 10

rename repair_timing stage_repair_timing
proc repair_timing {args} {
    if {$::change_closing_pass && ![info exists ::change_in_repair] && "-setup" in $args && "-hold" ni $args} {
        set index [lsearch -exact $args -setup_margin]
        if {$index >= 0} {
            set args [lreplace $args $index $index+1]
        }
        return [stage_repair_timing {*}$args -setup_margin $::change_setup_repair_margin -skip_buffer_removal]
    }
    if {[info exists ::change_in_repair] || "-hold" ni $args} {
        return [stage_repair_timing {*}$args]
    }
    set index [lsearch -exact $args -hold_margin]
    set margin [lindex $args $index+1]
    set rest [lreplace $args $index $index+1]
    set rest [lsearch -all -inline -not -exact $rest -hold]
    if {"-allow_setup_violations" ni $rest} {
        lappend rest -setup_margin $::change_setup_margin
    }
    set ::change_in_repair 1
    set code [catch {eco_repair_hold $margin {*}$rest} result options]
    unset ::change_in_repair
    return -options $options $result
}

# A marker of the router's checker between nets that an earlier pass routed
# stays unless a later pass routes one of them again (change-3: an M3 corner
# spacing between _001635_ and _045326_, both routed in the first pass, went
# on to sign-off). For a closing pass, change_markers.tcl names the nets of
# such markers in PNC_ECO_FREE, and each loses its wiring when the stage
# closes its incremental global route, so that the stage routes it with its
# own nets.
rename global_route stage_global_route
proc global_route {args} {
    if {$::change_closing_pass && "-end_incremental" in $args && ![info exists ::change_freed]} {
        set ::change_freed 0
        set block [ord::get_db_block]
        set input [open $::env(PNC_ECO_FREE)]
        foreach name [split [read $input] \n] {
            if {$name eq ""} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "change_eco: $name of $::env(PNC_ECO_FREE) is not a net of the database"
            }
            if {[$net getWire] eq "NULL"} continue
            mark_for_global_route $net
            odb::dbWire_destroy [$net getWire]
            incr ::change_freed
        }
        close $input
        puts "change: $::change_freed nets named by the checker's markers lose their wiring"
    }
    return [stage_global_route {*}$args]
}

source $::env(PNC_FLOW_DIR)/scripts/eco.tcl
