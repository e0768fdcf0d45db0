set block [ord::get_db_block]

# memories back on the register tree
# Each macro clock pin joins the leaf net that serves the most flops of its
# original clock net nearest to the macro.
foreach entry $::pnc_macro_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    lassign [$inst getLocation] macro_x macro_y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match *${root}* [$net getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {!$sinks} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock tree: no leaf net found for $name"
    }
    [$inst findITerm clk] connect $best
    puts "clock tree: $name on [$best getName]"
}

# timing repair against the built tree
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC_FILE)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper
detailed_placement
check_placement -verbose
