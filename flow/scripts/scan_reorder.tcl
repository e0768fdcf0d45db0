# Scan chains ordered by clock arrival once the tree stands. Each chain keeps
# its flops, but visits its leaves from the latest clock to the earliest, so
# that a link between leaves launches no earlier than it captures and needs
# no hold buffer. Leaves within 10 ps of each other form one tier, visited
# along a serpentine of their centres, and the flops of a leaf along a
# serpentine of 5 um bands.
source $::env(PNC_FLOW_DIR)/scripts/clock_arrivals.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc scan_loads {net} {
    set loads {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend loads $iterm
            } elseif {[string match BUFx* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend buffers $inst
                    lappend queue $output
                }
            }
        }
    }
    return [list $loads $buffers]
}

proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# early clock arrival of every register
sta::find_timing
set arrival {}
foreach pin [sta::all_registers -clock_pins] {
    set times [pnc_clock_arrival $pin]
    if {[llength $times] == 4} {
        dict set arrival [string map {\\ {}} [get_full_name [$pin instance]]] [lindex $times 2]
    }
}

set chain 0
set removed 0
while {[set head [$block findNet scan_in_gated_$chain]] ne "NULL"} {
    # the chain as stitched
    set flops {}
    set candidates {}
    set net $head
    while {1} {
        lassign [scan_loads $net] loads buffers
        lappend candidates {*}$buffers
        if {[llength $loads] != 1} {
            break
        }
        set flop [[lindex $loads 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set tail_gate [$block findInst scan_out_gate_$chain]
    if {[llength $flops] == 0 || $tail_gate eq "NULL"} {
        error "scan reorder: chain $chain cannot be traced"
    }

    # leaves and their arrival
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set tiers {}
    dict for {leaf members} $leaves {
        set sum 0.0
        set sum_x 0
        set sum_y 0
        foreach flop $members {
            set name [string map {\\ {}} [$flop getName]]
            if {![dict exists $arrival $name]} {
                error "scan reorder: no clock arrival at $name"
            }
            set sum [expr {$sum + [dict get $arrival $name]}]
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set tier [expr {int(floor($sum / $count / 10.0))}]
        dict lappend tiers $tier [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    }
    set order {}
    foreach tier [lsort -integer -decreasing [dict keys $tiers]] {
        foreach leaf [serpentine [dict get $tiers $tier] [expr {20 * $microns}]] {
            set points {}
            foreach flop [lindex $leaf 2] {
                lappend points [list {*}[$flop getLocation] $flop]
            }
            foreach point [serpentine $points [expr {5 * $microns}]] {
                lappend order [lindex $point 2]
            }
        }
    }

    # links cut and made again
    set stale {}
    foreach flop $flops {
        set pin [$flop findITerm SI]
        set old [$pin getNet]
        $pin disconnect
        lappend stale $old
    }
    set previous $head
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_link_${chain}_[llength $stale]_[$flop getId]"]
        }
        set previous [$output getNet]
    }
    set gate_input [$tail_gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous
    $tail_gate setLocation {*}[[lindex $order end] getLocation]
    [$block findInst scan_in_gate_$chain] setLocation {*}[[lindex $order 0] getLocation]

    # buffers left driving nothing
    foreach inst [lreverse $candidates] {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }

    # link length before and after
    foreach list [list $flops $order] label {before after} {
        set length 0
        for {set i 1} {$i < [llength $list]} {incr i} {
            lassign [[lindex $list [expr {$i - 1}]] getLocation] x0 y0
            lassign [[lindex $list $i] getLocation] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set link_length($label) [expr {$length / double($microns)}]
    }
    puts [format "scan reorder: chain %d, %d flops over %d leaves, links %.0f um before and %.0f um after" \
        $chain [llength $order] [dict size $leaves] $link_length(before) $link_length(after)]
    incr chain
}
puts "scan reorder: $chain chains, $removed idle buffers removed"
