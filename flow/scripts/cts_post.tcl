set block [ord::get_db_block]

# nets of the tree below a root that drive register clock pins
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {$pin eq "CLK" && ([string match *DF* $master] || [string match ICG* $master])} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# leaf drivers beside their registers
# The bank clock gates stand high in the macro channels, and the tree builder
# left leaves whose registers lie up to 130 um apart, or whose driver stands
# far from them (route-3: up to 100 um up a macro channel, and 118 ps of clock
# slew at TT in route-2). Each leaf is cut along its longer side at the median
# until its registers span at most 40 um (half perimeter). Every part but the
# first gets a copy of the leaf driver, fed from the same node, and every
# driver stands at the median of its part. The parts stay at one level of the
# tree, so their arrivals stay together.
# A tree node can drive registers as well as lower buffers (route-5: one
# register 46 um from a BUFx12f that drives 15 buffers, 78.2 ps of clock slew
# at TT). Where such a register lies farther than 40 um from its driver, the
# node's registers move to copies of the driver, fed from the same node and
# cut as above; the lower buffers stay where they are.
set microns [$block getDbUnitsPerMicron]
set span_limit [expr {40 * $microns}]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median_of {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc split_sinks {sinks limit} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [lindex $sink 1] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index [list 1 $axis] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]]
}

set moved 0
set added 0
set mixed 0
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
foreach inst $leaves {
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set sink_master [[$sink getMaster] getName]
        if {[string match BUF* $sink_master] || [string match *INV* $sink_master]} {
            if {[[$sink findITerm Y] getNet] ne "NULL"} {
                set leaf 0
            }
            continue
        }
        lappend sinks [list $iterm [pin_centre $iterm]]
    }
    if {[llength $sinks] == 0} {
        continue
    }

    set master [$inst getMaster]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set index 0
    if {!$leaf} {
        # a node with lower buffers: its registers move only when one is far
        lassign [$inst getLocation] driver_x driver_y
        set driver_x [expr {$driver_x + $half_width}]
        set driver_y [expr {$driver_y + $half_height}]
        set far 0
        foreach sink $sinks {
            lassign [lindex $sink 1] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $span_limit} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }
        set index 1
        incr mixed
    }
    foreach part [split_sinks $sinks $span_limit] {
        set xs {}
        set ys {}
        foreach sink $part {
            lassign [lindex $sink 1] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[median_of $xs] - $half_width}]
        set y [expr {[median_of $ys] - $half_height}]
        if {$index == 0} {
            lassign [$inst getLocation] old_x old_y
            if {abs($x - $old_x) + abs($y - $old_y) > 10 * $microns} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr moved
            }
        } else {
            set name "[$inst getName]_part$index"
            set copy [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "[$output getName]_part$index"]
            $net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $net
            foreach sink $part {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr added
        }
        incr index
    }
}
puts "clock tree: $moved leaf drivers moved, $added leaf drivers added, registers of $mixed inner nodes moved"

# memories back on the register tree
# Each macro gets its own clock buffer at its clock pin, fed two levels above
# the register leaf nearest to the pin. No register leaf runs into the channel
# to reach the macro, and the macro is clocked about one buffer ahead of its
# registers, which its 50 ps input hold time asks for and its request and
# read paths can spare.
foreach entry $::pnc_macro_clocks {
    lassign $entry name root_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "clock tree: clock net $root_name of $name is gone"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best $root
    set best_distance -1
    foreach net [register_leaves $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                lassign [$driver getLocation] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [[$driver findITerm A] getNet]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        set best $root
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set upper [[$iterm getInst] findITerm A]
            if {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
                set best [$upper getNet]
            }
        }
    }

    # buffer in the channel beside the pin
    set macro_box [$inst getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {$pin_x - 3 * $microns}]
    } else {
        set x [expr {$pin_x + 1 * $microns}]
    }
    set net_name "clknet_macro_[string map {. _} $name]"
    set buffer_name "clkbuf_macro_[string map {. _} $name]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $buffer_name]
    set clock_net [odb::dbNet_create $block $net_name]
    $clock_net setSigType CLOCK
    $buffer setLocation $x [expr {$pin_y - 1 * $microns}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    puts [format "clock tree: %s on its own buffer, fed from %s" $name [$best getName]]
}
global_connect

# The new and moved tree buffers are legalized before any timing is read,
# since legalization can move a buffer placed over a macro's edge by tens of
# microns, and the repairs below must see the tree as it will stay.
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PNC_FLOW_DIR)/scripts/scan_reorder.tcl
estimate_parasitics -placement

# The reorder moves the scan port gates to the new chain ends, so the
# test_mode net is repaired again with its case analysis lifted (route-5:
# 547 ps of slew at scan_in_gate_2/B without it).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# setup, then hold, at both corners
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# shift-mode hold
# The flow holds test_mode low, which shuts the scan port gates and the reset
# bypass. Hold is repaired once more with test_mode high. scan_en stays free,
# because a clock gate with its test enable held high passes no edge in the
# timer and its registers would drop out of the analysis. The scan ports keep
# their 2 ns shift budget against the 889 ps clock here, so their setup fails
# in this mode and must not hold the hold repair back.
set_case_analysis 1 [get_ports test_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose -allow_setup_violations
set_case_analysis 0 [get_ports test_mode]

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
