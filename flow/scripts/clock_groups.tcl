source [file join [file dirname [info script]] clock_arrivals.tcl]

# A session that already holds a timed design is reported on standard output.
# Without one, PNC_ODB is loaded at one corner and the report is written.
set block [ord::get_db_block]
if {$block eq "NULL"} {
    set corner $::env(PNC_CORNER)
    set mode [expr {[info exists ::env(PNC_MODE)] ? $::env(PNC_MODE) : "func"}]
    set libraries [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]

    # liberty and database
    if {[info exists ::env(PLATFORM_TCL)]} {
        source $::env(PLATFORM_TCL)
    }
    foreach library $::env($libraries) {
        read_liberty $library
    }
    read_db $::env(PNC_ODB)
    set block [ord::get_db_block]

    # parasitics
    # A routed database takes the SPEF it is given, where a % in the name
    # stands for the corner. OpenRCX run in this session gave a clk insertion
    # about a third below that of sign-off's extraction on route-3, so it is
    # not used. An unrouted database gets the placement estimate with M5
    # clock wires, which is what the tree was built against.
    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef [expr {[info exists ::env(PNC_SPEF)] ? [string map [list % $corner] $::env(PNC_SPEF)] : ""}]
    set clock_net [[$block findBTerm clk] getNet]
    set routed 0
    foreach iterm [$clock_net getITerms] {
        set driven [[[$iterm getInst] findITerm Y] getNet]
        if {$driven ne "NULL" && [$driven getWire] ne "NULL"} {
            set routed 1
        }
    }
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "read from $spef"
    } elseif {$routed} {
        error "clock groups: $::env(PNC_ODB) is routed, give its SPEF in PNC_SPEF"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "placement estimate, clock wires as M5"
    }

    # constraints
    # The derates are taken off once the SDC is read, so that the figures are
    # the tree's own.
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(PNC_SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_timing_derate

    set output [open $::env(PNC_CLOCK_REPORT).part w]
    puts $output "database $::env(PNC_ODB)"
    puts $output "corner $corner, mode $mode, parasitics $parasitics, no derates"
} else {
    set output stdout
    puts $output "derates as the session sets them"
}
sta::find_timing

# sinks of the tree
# The walk goes from each clock port through buffers and inverters. A clock
# gate starts a branch of its own, so every flop is filed under the nearest
# gate above it, or under the plain tree when there is none.
set sinks {}
set others {}
foreach clock_port {clk hclk} {
    set queue [list [list [[$block findBTerm $clock_port] getNet] ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gate
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks [list $clock_port macro $gate $name $pin]
            } elseif {[string match ICG* $master]} {
                lappend queue [list [[$inst findITerm GCLK] getNet] [string map {\\ ""} $name]]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $gate]
            } elseif {$pin eq "CLK"} {
                lappend sinks [list $clock_port [expr {$gate eq "" ? "leaf" : "gated"}] $gate $name $pin]
            } else {
                lappend others "$name/$pin"
            }
        }
    }
}

# arrivals
set missing {}
set arrivals {}
foreach sink $sinks {
    lassign $sink port kind gate name pin
    set clock_pin [get_pins $name/$pin]
    set name [get_full_name [$clock_pin instance]]
    set arrival [pnc_clock_arrival $clock_pin]
    if {![llength $arrival]} {
        lappend missing "$name/$pin"
        continue
    }
    lassign $arrival clock edge early late
    dict set arrivals $name [list $clock $kind $gate $early $late]
}

proc mean_of {times} {
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc group_summary {times} {
    if {![llength $times]} {
        return [format "%6d %8s %8s %8s %8s" 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [format "%6d %8.1f %8.1f %8.1f %8.1f" [llength $times] $low $high [mean_of $times] [expr {$high - $low}]]
}

# late arrivals, the ones a capturing register sees
proc late_times {arrivals clock {kinds {leaf gated}} {gate *}} {
    set times {}
    dict for {name entry} $arrivals {
        lassign $entry sink_clock kind sink_gate early late
        if {$sink_clock eq $clock && $kind in $kinds && ($gate eq "*" || $gate eq $sink_gate)} {
            lappend times $late
        }
    }
    return $times
}

set links [pnc_port_registers]

puts $output "arrival: late arrival of the active edge at the clock pin, ps after the ideal edge"
puts $output "tree: [llength $sinks] sinks, [llength $missing] without an arrival, [llength $others] other loads"
foreach pin [lrange $missing 0 4] {
    puts $output "  no arrival: $pin"
}
foreach pin [lrange $others 0 4] {
    puts $output "  other load: $pin"
}

set heading [format "%-28s %6s %8s %8s %8s %8s" group sinks min max mean skew]
foreach clock [lsort -unique [lmap {name entry} $arrivals {lindex $entry 0}]] {
    set registers [late_times $arrivals $clock]
    set register_mean [mean_of $registers]
    puts $output ""
    puts $output "clock $clock"
    puts $output $heading
    puts $output [format "%-28s %s" "register leaves" [group_summary [late_times $arrivals $clock leaf]]]
    puts $output [format "%-28s %s" "clock-gate branches" [group_summary [late_times $arrivals $clock gated]]]
    puts $output [format "%-28s %s" "macros" [group_summary [late_times $arrivals $clock macro]]]

    # port registers by interface and direction
    set groups {}
    foreach link $links {
        lassign $link direction interface port name
        if {[dict exists $arrivals $name] && [lindex [dict get $arrivals $name] 0] eq $clock} {
            dict set groups "$interface $direction" $name 1
            dict set groups "all" $name 1
        }
    }
    dict for {group names} $groups {
        if {$group eq "all"} {
            continue
        }
        set times [lmap name [dict keys $names] {lindex [dict get $arrivals $name] 4}]
        puts $output [format "%-28s %s" "port registers, $group" [group_summary $times]]
    }
    set port_times {}
    if {[dict exists $groups all]} {
        set port_times [lmap name [dict keys [dict get $groups all]] {lindex [dict get $arrivals $name] 4}]
    }
    puts $output [format "%-28s %s" "port registers, all" [group_summary $port_times]]
    puts $output [format "%-28s %s" "registers" [group_summary $registers]]
    puts $output [format "%-28s %s" "all sinks" [group_summary [late_times $arrivals $clock {leaf gated macro}]]]

    # distance of the port registers from the register mean
    set worst_name ""
    set worst 0.0
    if {[dict exists $groups all]} {
        foreach name [dict keys [dict get $groups all]] {
            set offset [expr {[lindex [dict get $arrivals $name] 4] - $register_mean}]
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
    }
    if {$worst_name ne ""} {
        puts $output [format "port register farthest from the register mean: %+.1f ps, %s" $worst $worst_name]
    }

    # branches one by one
    set gates {}
    set macros {}
    dict for {name entry} $arrivals {
        lassign $entry sink_clock kind gate
        if {$sink_clock eq $clock && $kind eq "gated"} {
            lappend gates $gate
        } elseif {$sink_clock eq $clock && $kind eq "macro"} {
            lappend macros $name
        }
    }
    set gates [lsort -unique $gates]
    if {[llength $gates]} {
        puts $output ""
        puts $output [format "%-52s %6s %8s %8s %8s %8s" "clock-gate branch of $clock" flops min max mean skew]
        foreach gate $gates {
            puts $output [format "%-52s %s" $gate [group_summary [late_times $arrivals $clock gated $gate]]]
        }
    }

    # macros one by one
    if {[llength $macros]} {
        puts $output ""
        puts $output [format "%-52s %8s %8s %14s" "macro of $clock" early late "late vs mean"]
        foreach name [lsort $macros] {
            lassign [dict get $arrivals $name] sink_clock kind gate early late
            puts $output [format "%-52s %8.1f %8.1f %+14.1f" $name $early $late [expr {$late - $register_mean}]]
        }
    }
}

if {$output ne "stdout"} {
    close $output
    if {[llength $missing]} {
        error "clock groups: [llength $missing] tree sinks have no arrival"
    }
    file rename -force $::env(PNC_CLOCK_REPORT).part $::env(PNC_CLOCK_REPORT)
}
