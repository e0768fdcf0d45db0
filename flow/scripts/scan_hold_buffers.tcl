read_db $::env(PNC_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# hold buffers by the pins they reach
# The resizer names its hold buffers hold<n>. The sinks of one are followed
# through any further buffers, so a chain of hold buffers in front of an SI
# pin counts every buffer of it.
set total 0
set scan_link 0
set scan_only 0
set scan_link_area 0.0
set buffered_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![is_buffer $inst]} {
        continue
    }
    incr total

    set pins {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {![is_buffer $sink]} {
                lappend pins [list [$sink getName] [[$iterm getMTerm] getName]]
            } elseif {![dict exists $seen [$sink getName]]} {
                dict set seen [$sink getName] 1
                lappend pending $sink
            }
        }
    }

    set scan_pins [lsearch -all -inline -exact -index 1 $pins SI]
    if {[llength $scan_pins] == 0} {
        continue
    }
    incr scan_link
    if {[llength $scan_pins] == [llength $pins]} {
        incr scan_only
    }
    set master [$inst getMaster]
    set scan_link_area [expr {$scan_link_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    foreach pin $scan_pins {
        dict set buffered_flops [lindex $pin 0] 1
    }
}

# scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        incr scan_flops
    }
}

puts "database $::env(PNC_ODB)"
puts "hold buffers: $total"
puts [format "hold buffers on scan links (reach an SI pin): %d, %.2f um2" $scan_link $scan_link_area]
puts "hold buffers that reach SI pins only: $scan_only"
puts "scan flops: $scan_flops, of them behind a hold buffer: [dict size $buffered_flops]"
