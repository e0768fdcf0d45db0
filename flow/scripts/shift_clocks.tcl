source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)
set block [ord::get_db_block]

# shift constraints on the built tree
# Clocks need no parasitics, so none are read.
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
puts "constraints: reading $::env(PNC_SDC_FILE) in shift mode"
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
puts "constraints: done"
sta::find_timing

# sinks of each tree
# The walk goes through buffers, inverters and clock gates, so every
# sequential cell that a clock port feeds is found, whatever the timer makes
# of the gates. A clock gate is a sink of its own as well.
set sinks {}
set others {}
foreach clock {clk hclk} {
    set queue [list [list [[$block findBTerm $clock] getNet] ""]]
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
            set name [string map {\\ ""} [$inst getName]]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks [list $clock macro $gate $name $pin]
            } elseif {[string match ICG* $master]} {
                lappend sinks [list $clock "clock gate" $gate $name $pin]
                lappend queue [list [[$inst findITerm GCLK] getNet] $name]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $gate]
            } elseif {$pin eq "CLK"} {
                lappend sinks [list $clock [expr {$gate eq "" ? "leaf register" : "gated register"}] $gate $name $pin]
            } else {
                lappend others "$name/$pin"
            }
        }
    }
}

# A pin has its clock when the clock's active edge arrives there: the edge
# that launches the cell's outputs, or the rising edge at a clock gate. The
# pin's clocks property is no test, and neither is any edge, because a gate
# whose test enable is held high still passes the falling edge.
proc clock_arrives {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set timing_edge [$edges next]
        if {[$timing_edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    set found 0
    set paths [$vertex path_iterator $active max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
            set found 1
        }
    }
    $paths finish
    return $found
}

# a clock at every sink
set failures {}
set counts {}
set unclocked {}
set seen {}
foreach sink $sinks {
    lassign $sink clock kind gate name pin
    set clock_pin [get_pins "$name/$pin"]
    dict set seen [get_full_name $clock_pin] 1
    dict incr counts "$clock $kind"
    if {![clock_arrives $clock_pin $clock]} {
        dict incr counts "$clock $kind without $clock"
        lappend unclocked "[get_full_name $clock_pin] ([expr {$gate eq "" ? "no gate" : "behind $gate"}])"
    }
}
set apart {}
foreach clock_pin [all_registers -clock_pins] {
    if {![dict exists $seen [get_full_name $clock_pin]]} {
        lappend apart [get_full_name $clock_pin]
    }
}

foreach clock {clk hclk} {
    foreach kind {"leaf register" "gated register" "clock gate" macro} {
        set total [expr {[dict exists $counts "$clock $kind"] ? [dict get $counts "$clock $kind"] : 0}]
        set missing [expr {[dict exists $counts "$clock $kind without $clock"] ? [dict get $counts "$clock $kind without $clock"] : 0}]
        puts [format "shift clocks: %-4s %-15s %6d sinks, %6d without the clock" $clock $kind $total $missing]
    }
}
foreach text [lrange $unclocked 0 9] {
    puts "  no clock: $text"
}
foreach text [lrange $others 0 4] {
    puts "  other load on a tree: $text"
}
foreach text [lrange $apart 0 4] {
    puts "  register off both trees: $text"
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks without their clock"
}
if {[llength $others]} {
    lappend failures "[llength $others] other loads on the trees"
}
if {[llength $apart]} {
    lappend failures "[llength $apart] registers off both trees"
}
if {![dict exists $counts "clk leaf register"]} {
    lappend failures "no clk register found"
}
if {[llength $failures]} {
    error "shift clocks: [join $failures {, }]"
}
puts "shift clocks: every register, clock gate and macro on the clk and hclk trees has its clock"
