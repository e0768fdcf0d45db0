# active edge of a clock pin and its early and late arrival in ps, less the
# edge's own time, or an empty list when the timer has no clock there
proc pnc_clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set timing_edge [$edges next]
        if {[$timing_edge role] eq "Reg Clk to Q"} {
            set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish

    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        return {}
    }
    set clock [lindex $clocks 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL"} {
            return {}
        }
        lappend times [expr {([$path arrival] - [$clock time $edge]) * 1e12}]
    }
    return [list [get_name $clock] $edge {*}$times]
}

# Interfaces by port name. Clock ports are left to the tree, and a port that
# matches no pattern lands in "other" so that it is still counted.
set ::pnc_interfaces {
    fft      {fft0_* fft1_*}
    estimate {est_*}
    demapper {dm_*}
    ahb      {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
    reset    {rst_n hresetn}
    test     {scan_* test_mode}
}

proc pnc_interface {port} {
    foreach {interface patterns} $::pnc_interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $interface
            }
        }
    }
    return other
}

# Registers reached from each input and those reaching each output, as
# {direction interface port instance}. The trace stops at constants, so the
# mode's case analysis decides which ports carry paths.
proc pnc_port_registers {} {
    set links {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                lappend links [list in [pnc_interface $name] $name [get_full_name [$pin instance]]]
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                lappend links [list out [pnc_interface $name] $name [get_full_name [$pin instance]]]
            }
        }
    }
    return $links
}
