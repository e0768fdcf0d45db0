source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)

set views $::env(PNC_VIEWS)
set tag $::env(PNC_VIEW_TAG)
set mode $::env(PNC_MODE)
set project_sdc $::env(PNC_SDC_FILE)
read_spef $views/kromeriz_pnc_$tag.spef

# project constraints on the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

# port slack on the database, for the read-back to compare
source $::env(PNC_FLOW_DIR)/views/port_timing.tcl
port_table $::env(PNC_VIEWS_WORK)/ports_database_${mode}_$tag.txt database
if {$mode eq "func"} {
    port_slacks $::env(PNC_VIEWS_WORK)/port_slacks_database_func_$tag.txt
}
set file [open $::env(PNC_VIEWS_WORK)/drivers_database_$tag.txt w]
puts $file [unannotated_drivers]
close $file

# capture of the project constraints
# The project SDC runs again in an interpreter of its own, in which every
# constraint is recorded with its line instead of applied. at_mean_arrival
# leaves a marker there, which the insertion delay of its clock replaces.
set recorded {}
proc record {command arguments frame} {
    if {![dict exists $frame line]} {
        error "write_sdc: no line for $command"
    }
    lappend ::recorded [list $command $arguments [dict get $frame line]]
}

set capture [interp create]
interp alias $capture record {} record
$capture eval [list set SIGNOFF_MODE $mode]
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                 set_driving_cell set_input_transition set_load set_timing_derate
                 set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_clock_groups set_disable_timing} {
    $capture eval [list proc $command args "record $command \$args \[info frame -1\]"]
}
$capture eval {
    proc query {name patterns} { return "\[$name {[join $patterns]}\]" }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        proc $name {patterns} "query $name \$patterns"
    }
    proc all_inputs {} { return {[all_inputs]} }
    proc all_outputs {} { return {[all_outputs]} }
    proc all_clocks {} { return {[all_clocks]} }
    proc at_mean_arrival {clock} { return [list -clock $clock -insertion $clock] }
    rename source project_source
    proc source {path} {
        if {[file tail $path] ne "sdc.tcl"} { error "write_sdc: cannot render source $path" }
    }
    proc unknown {args} { error "write_sdc: cannot render [lindex $args 0]" }
}
$capture eval [list project_source $project_sdc]
interp delete $capture

# insertion delay of each clock that budgets count from
# The late arrival at the register nearest the mean bounds the maximum
# delays and its early arrival the minimum delays, as the reference pin of
# the project SDC does.
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

proc arrival {vertex clock side} {
    set found {}
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $clock} { lappend found $seconds }
    }
    if {![llength $found]} {
        error "write_sdc: no $side arrival of $clock"
    }
    return [tcl::mathfunc::$side {*}$found]
}

set insertion {}
foreach item $recorded {
    set index [lsearch -exact [lindex $item 1] -insertion]
    if {$index >= 0} { dict set insertion [lindex $item 1 [expr {$index + 1}]] {} }
}
foreach clock [dict keys $insertion] {
    set pin [lindex [at_mean_arrival $clock] end]
    set vertex [lindex [$pin vertices] 0]
    lassign [::clock_arrival::measure $clock] name pins means
    set latencies {}
    dict for {register corners} $pins { lappend latencies {*}[dict values $corners] }
    dict set insertion $clock [dict create \
        late [ps [arrival $vertex $clock max]] \
        early [ps [arrival $vertex $clock min]] \
        mean [ps [lindex [dict values $means] 0]] \
        least [ps [tcl::mathfunc::min {*}$latencies]] \
        most [ps [tcl::mathfunc::max {*}$latencies]] \
        registers [dict size $pins] \
        reference [sta::get_full_name $pin]]
    puts "views: $mode $tag $clock insertion [dict get $insertion $clock]"
}

# output ports of each clock whose delays count from a reference pin
set outputs {}
foreach item $recorded {
    lassign $item command arguments
    if {$command ne "set_output_delay"} continue
    set index [lsearch -exact $arguments -insertion]
    if {$index < 0} {
        error "write_sdc: an output delay without a reference pin: $arguments"
    }
    set clock [lindex $arguments [expr {$index + 1}]]
    if {![regexp {^\[get_ports \{(.*)\}\]$} [lindex $arguments end] -> patterns]} {
        error "write_sdc: cannot render the outputs [lindex $arguments end]"
    }
    set sides [lmap side {max min} { expr {"-$side" in $arguments ? $side : [continue]} }]
    if {![llength $sides]} { set sides {max min} }
    foreach side $sides {
        set known [expr {[dict exists $outputs $clock $side] ? [dict get $outputs $clock $side] : {}}]
        foreach pattern $patterns {
            if {$pattern ni $known} { lappend known $pattern }
        }
        dict set outputs $clock $side $known
    }
}

# rendering
proc word {text} {
    if {[string match {\[*\]} $text]} { return $text }
    return [list $text]
}

proc budget_lines {command arguments} {
    set clock ""
    set sides {}
    set kept {}
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument eq "-insertion"} {
            set clock [lindex $arguments [incr i]]
        } elseif {$argument in {-max -min}} {
            lappend sides [string range $argument 1 end]
        } elseif {$argument in {-clock -reference_pin}} {
            lappend kept $argument [lindex $arguments [incr i]]
        } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
            lappend kept $argument
        } else {
            lappend positional $argument
        }
    }
    if {$clock eq ""} {
        return [list [join [lmap text [list $command {*}$arguments] {word $text}]]]
    }
    if {![llength $sides]} { set sides {max min} }
    lassign $positional delay objects
    set lines {}
    foreach side $sides {
        set name [expr {$side eq "max" ? "late" : "early"}]
        set variable "\$${clock}_insertion_$name"
        if {$command eq "set_input_delay"} {
            set value [expr {$delay == 0 ? $variable : "\[expr {$variable + $delay}\]"}]
        } else {
            set value [expr {$delay == 0 ? "\[expr {-$variable}\]" : "\[expr {$delay - $variable}\]"}]
        }
        set words [lmap text [list $command {*}$kept -$side] {word $text}]
        lappend lines [join [list {*}$words $value $objects]]
    }
    return $lines
}

# A maximum or minimum delay that ignores clock latency ignores the reference
# pin of an output delay as well, and takes the budget alone. The output
# delays here are already less the insertion delay, so the exception at those
# outputs must be less it too.
proc exception_lines {command arguments outputs} {
    if {$command ni {set_max_delay set_min_delay} || ![dict size $outputs]} { return {} }
    if {"-ignore_clock_latency" ni $arguments} {
        error "write_sdc: cannot render $command without -ignore_clock_latency"
    }
    set clocks [dict keys $outputs]
    set points {}
    set value ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument eq "-ignore_clock_latency"} continue
        if {$argument in {-from -through}} {
            lappend points $argument [word [lindex $arguments [incr i]]]
        } elseif {$argument eq "-to"} {
            set target [lindex $arguments [incr i]]
            if {![regexp {^\[get_clocks \{(.*)\}\]$} $target -> names]} {
                error "write_sdc: cannot render $command -to $target"
            }
            set clocks [lmap clock $clocks { expr {$clock in $names ? $clock : [continue]} }]
        } elseif {[string is double -strict $argument]} {
            set value $argument
        } else {
            error "write_sdc: cannot render $command $argument"
        }
    }
    set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
    set name [expr {$side eq "max" ? "late" : "early"}]
    set lines {}
    foreach clock $clocks {
        if {![dict exists $outputs $clock $side]} continue
        set ports "\[get_ports {[join [dict get $outputs $clock $side]]}\]"
        lappend lines [join [list $command -ignore_clock_latency "\[expr {$value - \$${clock}_insertion_$name}\]" \
            {*}$points -to $ports]]
    }
    return $lines
}

proc render {path first recorded insertion outputs project_lines skipped} {
    set out [open $path w]
    puts $out $first
    set said {}
    set paragraph -1
    set insertion_said 0
    set exception_said 0
    foreach item $recorded {
        lassign $item command arguments line
        if {$command in $skipped} continue

        # insertion delay, ahead of the first budget
        if {!$insertion_said && [lsearch -exact $arguments -insertion] >= 0} {
            puts $out ""
            puts $out "# clock insertion delay, ps"
            puts $out "# Budgets count from the register nearest the mean clock arrival, so an"
            puts $out "# input delay is the budget plus that register's arrival from the clock"
            puts $out "# port and an output delay the budget less it. The late arrival serves the"
            puts $out "# maximum delays and the early one the minimum delays. The clocks must be"
            puts $out "# propagated through the block's own tree."
            dict for {clock figures} $insertion {
                puts $out "# $clock: mean [dict get $figures mean] over [dict get $figures registers] registers,\
                    [dict get $figures least] to [dict get $figures most], reference [dict get $figures reference]"
            }
            dict for {clock figures} $insertion {
                puts $out "set ${clock}_insertion_late [dict get $figures late]"
                puts $out "set ${clock}_insertion_early [dict get $figures early]"
            }
            puts $out "set_propagated_clock \[all_clocks\]"
            set insertion_said 1
            set paragraph -1
        }

        # comments of the project SDC above the command
        set start $line
        while {$start > 1 && [string trim [lindex $project_lines [expr {$start - 2}]]] ne ""} { incr start -1 }
        set comments {}
        for {set i $start} {$i < $line} {incr i} {
            set text [string trim [lindex $project_lines [expr {$i - 1}]]]
            if {![string match #* $text]} break
            lappend comments $i
        }
        set above {}
        for {set i [expr {$line - 1}]} {$i > $start} {incr i -1} {
            set text [string trim [lindex $project_lines [expr {$i - 1}]]]
            if {![string match #* $text]} break
            set above [linsert $above 0 $i]
        }
        if {$start != $paragraph} {
            puts $out ""
            set paragraph $start
        }
        foreach i [list {*}$comments {*}$above] {
            if {$i in $said} continue
            lappend said $i
            puts $out [string trim [lindex $project_lines [expr {$i - 1}]]]
        }

        foreach text [budget_lines $command $arguments] { puts $out $text }
        set lines [exception_lines $command $arguments $outputs]
        if {[llength $lines] && !$exception_said} {
            puts $out "# A path delay that ignores clock latency takes an output delay without"
            puts $out "# its reference pin, so at the outputs each bound below is the project's"
            puts $out "# less the insertion delay that the output delays subtract."
            set exception_said 1
        }
        foreach text $lines { puts $out $text }
    }
    close $out
}

set file [open $project_sdc]
set project_lines [split [read $file] "\n"]
close $file

set first "# written by flow/views/write_sdc.tcl from [file tail $::env(PNC_ODB)]\
    for the $mode mode at [string toupper $tag], not edited by hand"
render $views/kromeriz_pnc_${mode}_$tag.sdc $first $recorded $insertion $outputs $project_lines {}
if {$mode eq "func"} {
    render $::env(PNC_VIEWS_WORK)/kromeriz_pnc_model_$tag.sdc $first $recorded $insertion $outputs $project_lines set_driving_cell
}
