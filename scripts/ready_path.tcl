source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)

set work $::env(PNC_WORK)
file mkdir $work
set report_file $::env(PNC_REPORT)
set report [open $report_file w]
set failures {}

proc note {line} {
    puts $line
    puts $::report $line
}

proc miss {line} {
    lappend ::failures $line
    note "miss: $line"
}

note "database: $::env(PNC_ODB)"

# parasitics
# The final stage writes its extraction beside the database. One that is
# older than the database belongs to an earlier run, so the layout is then
# extracted here with the platform's rules instead.
set spef $::env(PNC_SPEF)
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(PNC_ODB)]} {
    read_spef $spef
    note "parasitics: read from $spef"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $work 6_final.spef]
    write_spef $spef
    read_spef $spef
    note "parasitics: extracted with $::env(RCX_RULES), written to $spef"
}

# functional mode at SS
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PNC_SDC_FILE)
set_propagated_clock [all_clocks]
note "constraints: $::env(PNC_SDC_FILE), mode func, corner $::env(CORNERS)"

# registered ready
set ready [get_cells -quiet {u_output.ready_q*}]
if {[llength $ready] != 1} {
    note "READY PATH FAIL: [llength $ready] instances match u_output.ready_q*"
    close $report
    exit 1
}
set ready_name [get_full_name $ready]
foreach pin [get_pins -of_objects $ready] {
    set ready_pin([get_property $pin lib_pin_name]) $pin
}
set clock [get_clocks clk]
set period [get_property $clock period]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {[lindex $db_pin 0] ne "NULL"} {
        set box [[lindex $db_pin 0] getBBox]
    } else {
        set box [[lindex [[lindex $db_pin 1] getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc ps {value} {
    if {$value eq ""} {
        return none
    }
    return [format %+.1f $value]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set ready_xy [pin_xy $ready_pin(QN)]
note [format "register: %s at x %.1f um, y %.1f um" $ready_name {*}$ready_xy]

# input path
set input_slack {}
foreach end [find_timing_paths -from [get_ports dm_ready] -to $ready_pin(D) -path_delay min_max] {
    dict set input_slack [$end check_role] [expr {[$end slack] * 1e12}]
}
foreach role {setup hold} {
    if {![dict exists $input_slack $role]} {
        miss "no $role path from dm_ready to $ready_name/D"
        dict set input_slack $role ""
    }
}
note "input: dm_ready to $ready_name/D, setup [ps [dict get $input_slack setup]] ps,\
    hold [ps [dict get $input_slack hold]] ps"

# endpoints of the registered ready
proc names {pins} {
    return [lsort -unique [lmap pin $pins {get_full_name $pin}]]
}
set structural_pins [get_fanout -from $ready_pin(QN) -flat -endpoints_only -trace_arcs all]
set structural [names $structural_pins]
set enabled [names [get_fanout -from $ready_pin(QN) -flat -endpoints_only -trace_arcs enabled]]

proc endpoint_kind {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    if {$port in {SI SE}} {
        return "scan link"
    } elseif {[string match ICG* $cell]} {
        return "clock gate"
    } elseif {[string match fakeram* $cell]} {
        return "macro"
    }
    return "register"
}

# A path end is freed by the next find_timing_paths, so everything needed
# from it is copied out at once.
foreach side {max min} {
    set found($side) {}
    set ends [find_timing_paths -from $ready -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set slack [expr {[$end slack] * 1e12}]
        dict set found($side) $name $slack

        # Without an exception the capture edge is one period after launch
        # for setup and the launch edge itself for hold. A multicycle moves
        # it by whole periods.
        set edge [expr {([$end data_required_time] - [$end target_clk_delay]) * 1e12}]
        if {$side eq "max"} {
            set edge [expr {$edge + [$end margin] * 1e12 - $period}]
        } else {
            set edge [expr {$edge - [$end margin] * 1e12}]
        }
        if {[$end is_path_delay]} {
            miss "$name: [$end check_role] path bounded by a set_[string range $side 0 2]_delay"
        } elseif {![$end is_check] && ![$end is_gated_clock] && ![$end is_output_delay]} {
            miss "$name: [$end check_role] path ends on no register, gate or port check"
        } elseif {abs($edge) > $period / 2} {
            miss [format "%s: %s capture edge moved by %+.0f ps, a multicycle path" $name [$end check_role] $edge]
        }

        if {$side eq "max"} {
            set endpoint($name) $pin
            set cells 0
            set length 0.0
            set previous {}
            foreach point [get_property $end points] {
                set point_pin [get_property $point pin]
                set xy [pin_xy $point_pin]
                if {[get_property $point_pin direction] eq "input" && $previous ne ""} {
                    set length [expr {$length + [distance $previous $xy]}]
                } elseif {[get_property $point_pin direction] eq "output"} {
                    incr cells
                }
                set previous $xy
            }
            set stages($name) [expr {$cells - 1}]
            set path_length($name) $length
        }
    }
}

if {[dict size $found(max)] == 0 || [dict size $found(min)] == 0} {
    miss "no timed path starts at $ready_name"
}
foreach name $structural {
    foreach side {max min} {
        if {![dict exists $found($side) $name] && $name in $enabled} {
            miss "$name: no $side path from $ready_name, cut by an exception or unconstrained"
        }
    }
}
set cut_by_constants {}
foreach name $structural {
    if {$name ni $enabled} {
        lappend cut_by_constants $name
    }
}

# groups by unit and kind
set groups {}
foreach name [dict keys $found(max)] {
    regexp {^([^./]+)} $name -> unit
    dict lappend groups [list $unit [endpoint_kind $endpoint($name)]] $name
}

proc worst {side names} {
    set slacks {}
    foreach name $names {
        if {[dict exists $::found($side) $name]} {
            lappend slacks [dict get $::found($side) $name]
        }
    }
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

note ""
note [format "%-20s %-11s %5s %9s %9s %7s %8s %8s  %s" \
    unit kind ends "setup ps" "hold ps" stages "path um" "span um" "worst setup endpoint"]
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key unit kind
    set names [dict get $groups $key]
    set worst_name [lindex $names 0]
    foreach name $names {
        if {[dict get $found(max) $name] < [dict get $found(max) $worst_name]} {
            set worst_name $name
        }
    }
    set span [distance $ready_xy [pin_xy $endpoint($worst_name)]]
    note [format "%-20s %-11s %5d %9s %9s %7d %8.1f %8.1f  %s" $unit $kind [llength $names] \
        [ps [worst max $names]] [ps [worst min $names]] \
        $stages($worst_name) $path_length($worst_name) $span $worst_name]
}
note ""

set far_banks {u_buf_l0_s0_even u_buf_l1_s1_odd}
foreach bank $far_banks {
    set bank_ends($bank) {}
    foreach name [dict keys $found(max)] {
        if {[string match $bank.* $name]} {
            lappend bank_ends($bank) $name
        }
    }
    if {![llength $bank_ends($bank)]} {
        miss "far bank $bank: no path from $ready_name"
        continue
    }
    note "far bank $bank: [llength $bank_ends($bank)] endpoints,\
        setup [ps [worst max $bank_ends($bank)]] ps, hold [ps [worst min $bank_ends($bank)]] ps"
}

# slack
set setup_miss [dict filter $found(max) script {name slack} {expr {$slack < 0}}]
set hold_miss [dict filter $found(min) script {name slack} {expr {$slack < 0}}]
foreach {role misses} [list setup $setup_miss hold $hold_miss] {
    dict for {name slack} $misses {
        miss [format "%s: %s slack %+.1f ps" $name $role $slack]
    }
}
foreach role {setup hold} {
    if {[dict get $input_slack $role] ne "" && [dict get $input_slack $role] < 0} {
        miss [format "dm_ready: %s slack %+.1f ps" $role [dict get $input_slack $role]]
    }
}

# exceptions declared on the paths
# The constraints are written back as the timer holds them, with loops,
# variables and sourced files resolved, and each exception is matched
# against the pins, nets and instances that the paths cross.
set written [file join $work constraints.sdc]
write_sdc -no_timestamp $written

proc segment {name from through to} {
    foreach part {from through to} {
        foreach object [set $part] {
            dict set ::segments $name $part $object 1
        }
    }
}

proc crossing {pins} {
    set objects {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            lappend objects [list port [get_full_name $pin]]
            continue
        }
        set cell [get_cells -of_objects $pin]
        lappend objects [list pin [get_full_name $pin]] [list cell [get_full_name $cell]] \
            [list lib_cell [get_property $cell ref_name]]
        foreach net [get_nets -quiet -of_objects $pin] {
            lappend objects [list net [get_full_name $net]]
        }
    }
    return $objects
}

set clock_object [list clock [get_name $clock]]
set input_names [names [get_fanin -to $ready_pin(D) -flat -trace_arcs all]]
set input_pins {}
foreach pin [get_fanout -from [get_ports dm_ready] -flat -trace_arcs all] {
    if {[get_full_name $pin] in $input_names} {
        lappend input_pins $pin
    }
}
set freeze_pins [get_fanout -from $ready_pin(QN) -flat -trace_arcs all]
set segments {}
segment input [list [list port dm_ready] $clock_object] [crossing $input_pins] \
    [list [list pin [get_full_name $ready_pin(D)]] [list cell $ready_name] $clock_object]
set ends_objects [list $clock_object]
foreach pin $structural_pins {
    lappend ends_objects [list pin [get_full_name $pin]] [list cell [get_full_name [get_cells -of_objects $pin]]]
}
segment freeze [list [list pin [get_full_name $ready_pin(CLK)]] [list pin [get_full_name $ready_pin(QN)]] \
    [list cell $ready_name] $clock_object] [crossing $freeze_pins] $ends_objects

# side inputs of the cells on the paths, for constants
set cone_cells [get_fanout -from $ready_pin(QN) -flat -only_cells -trace_arcs all]
lappend cone_cells $ready
foreach cell $cone_cells {
    foreach object [crossing [get_pins -of_objects $cell]] {
        dict set segments constant through $object 1
    }
}
foreach segment {input freeze} {
    dict for {object one} [dict get $segments $segment through] {
        dict set segments constant through $object 1
    }
}

namespace eval written {
    variable touching {}
    variable foreign_constants 0

    proc collect {kind getter args} {
        set objects {}
        foreach object [$getter {*}$args] {
            if {$kind in {clock lib_cell}} {
                lappend objects [list $kind [::get_name $object]]
            } else {
                lappend objects [list $kind [::get_full_name $object]]
            }
        }
        return $objects
    }

    foreach {command kind} {get_ports port get_pins pin get_cells cell get_nets net
                            get_clocks clock get_lib_cells lib_cell} {
        proc $command {args} "collect $kind ::$command {*}\$args"
    }

    proc flat {value} {
        set objects {}
        foreach element $value {
            if {[llength $element] == 2
                && [lindex $element 0] in {port pin cell net clock lib_cell}} {
                lappend objects $element
            } elseif {[llength $element] > 1 || [lindex $element 0] ne $element} {
                lappend objects {*}[flat $element]
            }
        }
        return $objects
    }

    proc any_in {objects segment part} {
        foreach object $objects {
            if {[dict exists $::segments $segment $part $object]} {
                return 1
            }
        }
        return 0
    }

    proc path_exception {command args} {
        variable touching
        set from {}
        set to {}
        set throughs {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set option [lindex $args $i]
            if {[string match -*from $option]} {
                lappend from {*}[flat [lindex $args [incr i]]]
            } elseif {[string match -*through $option]} {
                lappend throughs [flat [lindex $args [incr i]]]
            } elseif {[string match -*to $option]} {
                lappend to {*}[flat [lindex $args [incr i]]]
            }
        }
        foreach segment {input freeze} {
            if {[llength $from] && ![any_in $from $segment from]} continue
            if {[llength $to] && ![any_in $to $segment to]} continue
            set crossed 1
            foreach through $throughs {
                if {![any_in $through $segment through]} {
                    set crossed 0
                }
            }
            if {$crossed} {
                lappend touching "$command on the $segment path"
                return
            }
        }
    }

    proc constant {command args} {
        variable touching
        variable foreign_constants
        set objects [flat $args]
        set own [expr {$command eq "set_case_analysis" && [llength $objects]}]
        foreach object $objects {
            if {$object ni {{port scan_en} {port test_mode}}} {
                set own 0
            }
        }
        if {$own} {
            return
        }
        incr foreign_constants
        if {[any_in $objects constant through]} {
            lappend touching "$command on [lindex $objects 0 1]"
        }
    }

    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        interp alias {} [namespace current]::$command {} [namespace current]::path_exception $command
    }
    foreach command {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing} {
        interp alias {} [namespace current]::$command {} [namespace current]::constant $command
    }
}

set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)} $line -> command] && $command in $exception_commands} {
        namespace eval written $line
    }
}
foreach item $written::touching {
    miss "exception: $item"
}
if {[llength $cut_by_constants]} {
    if {$written::foreign_constants} {
        miss "[llength $cut_by_constants] endpoints cut by constants, and case analysis other than the mode's is set"
    } else {
        note "[llength $cut_by_constants] endpoints switched off by the mode's case analysis"
    }
}
if {![llength $written::touching]} {
    note "exceptions: none on these paths"
}

# verdict
set setup [worst max [dict keys $found(max)]]
set hold [worst min [dict keys $found(min)]]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
note "READY PATH $verdict: [dict size $found(max)] endpoints, worst setup [ps $setup] ps,\
    worst hold [ps $hold] ps, [llength $failures] failures"

# every endpoint, then the worst paths in full
puts $report ""
puts $report [format "%9s %9s  %s" "setup ps" "hold ps" endpoint]
foreach {name slack} [lsort -stride 2 -index 1 -real $found(max)] {
    set hold_slack ""
    if {[dict exists $found(min) $name]} {
        set hold_slack [dict get $found(min) $name]
    }
    puts $report [format "%9s %9s  %s" [ps $slack] [ps $hold_slack] $name]
}
puts $report ""
close $report

report_checks -from [get_ports dm_ready] -to $ready_pin(D) -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report_file
foreach bank $far_banks {
    if {[llength $bank_ends($bank)]} {
        report_checks -from $ready -to [lmap name $bank_ends($bank) {set endpoint($name)}] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report_file
    }
}

if {$verdict ne "PASS"} {
    exit 1
}
