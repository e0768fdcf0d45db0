# The tree builder can leave a leaf's wire buffer tens of microns from its
# sinks (route-12: wire7744 drove six request flops of u_buf_l1_s1_odd from
# 40 to 90 um away, and they saw 91.5 ps of clock slew at TT against the
# specification's 60 ps). repair_design passes clock nets over, so a
# closing pass gives such a net a buffer of the driver's type at the centre
# of its sinks. The bar is judged at the slow corner, whose clock slew is
# at least that of TT.
set ::clock_leaf_slew_limit 60.0

proc clock_leaf_nets {} {
    set nets {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $::clock_leaf_slew_limit} {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

proc clock_leaf_repair {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [clock_leaf_nets] {
        set net [$block findNet $name]
        set loads {}
        set xs {}
        set ys {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set inst [$iterm getInst]
            lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {$driver eq "" || ![llength $loads]} {
            error "clock_leaf: net $name has no driver cell or no loads"
        }
        set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
        set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        set master [[$driver getMaster] getName]
        insert_buffer -buffer_cell [lindex [get_lib_cells $master] 0] -net [get_nets $name] -load_pins $loads \
            -location [list $x $y] -buffer_name clkleaf_$count -net_name clkleaf_net_$count
        puts [format "clock_leaf: %s of %s buffered by %s at %.3f %.3f um for %d sinks" \
            $name [$driver getName] $master $x $y [llength $loads]]
        incr count
    }
    puts "clock_leaf: $count leaf nets over $::clock_leaf_slew_limit ps buffered"
    return $count
}
