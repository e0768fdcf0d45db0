source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(PNC_VIEWS)
set work $::env(PNC_VIEWS_WORK)
set tag $::env(PNC_VIEW_TAG)
set unfitted $work/kromeriz_pnc_${tag}_unfitted.lib

# unfitted model at a small top, as the read-back sees it
read_liberty $unfitted
read_lef $::env(TECH_LEF)
read_lef $views/kromeriz_pnc.lef
source $::env(PNC_FLOW_DIR)/views/port_timing.tcl
model_top $work/kromeriz_pnc_top_fit_$tag.v
read_sdc $views/kromeriz_pnc_func_$tag.sdc

# port slack through the unfitted model
# write_timing_model takes the derates off while it times the block, and it
# writes one clock-to-output arc from the latest arrival, which hold at an
# output reads too. Each port's arcs are therefore moved by what its worst
# slack through the model exceeds the database's. The fitted arcs carry the
# block's derates, so the top holds the model's own delays at 1, as the
# read-back does, and a move is exactly the change in slack.
set model_cell [get_lib_cells kromeriz_pnc_$tag/kromeriz_pnc]
set_timing_derate -cell_delay -early 1.0 $model_cell
set_timing_derate -cell_delay -late 1.0 $model_cell
port_slacks $work/port_slacks_unfitted_func_$tag.txt
set database [read_port_slacks $work/port_slacks_database_func_$tag.txt]
set model [read_port_slacks $work/port_slacks_unfitted_func_$tag.txt]

# Each move is 0.05 ps more than the excess, so that rounding never leaves a
# port optimistic.
set moves {}
dict for {port figures} $database {
    set move {}
    foreach figure $figures other [dict get $model $port] {
        if {$figure eq "-" || $other eq "-" || $other - $figure + 0.05 <= 0} {
            lappend move 0
        } else {
            lappend move [expr {$other - $figure + 0.05}]
        }
    }
    dict set moves $port $move
}

# A values line with every entry moved by offset ps.
proc moved {line offset} {
    if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
        error "fit_model: cannot move the table line '[string trim $line]'"
    }
    set entries [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $offset}] }]
    return "$head[join $entries ,]$tail"
}

# Delay and constraint tables move, transition tables stay.
proc group_moved {lines offset} {
    set table ""
    set result {}
    foreach line $lines {
        regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table
        if {[regexp {^\s*values\(} $line] && [regexp {^(cell_(rise|fall)|(rise|fall)_constraint)$} $table]} {
            set line [moved $line $offset]
        }
        lappend result $line
    }
    return $result
}

# a timing group under a condition that always holds, in one of two forms
proc conditioned {lines clock form} {
    set condition [expr {$form ? "$clock | !$clock" : "!$clock | $clock"}]
    return [lmap line $lines {
        expr {[regexp {timing_type :} $line] ? "$line\n        when : \"$condition\";" : $line}
    }]
}

# Setup and hold arcs of an input take its setup and hold move. A clocked
# output keeps its arc, moved by the setup move, for setup, and gets a copy
# less the hold move, which hold then reads as the earliest arc. OpenSTA
# gives two arcs of the same pins and type one model, and beside an arc with
# a condition it disables one without as the default arc, so both carry a
# condition that always holds.
proc fitted_group {pin lines moves} {
    set type ""
    set clock ""
    foreach line $lines {
        regexp {timing_type : (\S+);} $line -> type
        regexp {related_pin : "([^"]+)";} $line -> clock
    }
    if {![dict exists $moves $pin]} {
        return $lines
    }
    lassign [dict get $moves $pin] setup hold
    switch -glob -- $type {
        setup_* { return [group_moved $lines $setup] }
        hold_* { return [group_moved $lines $hold] }
        rising_edge - falling_edge {
            if {$setup == 0 && $hold == 0} {
                return $lines
            }
            return [list {*}[conditioned [group_moved $lines $setup] $clock 1] \
                {*}[conditioned [group_moved $lines [expr {-$hold}]] $clock 0]]
        }
        min_clock_tree_path - max_clock_tree_path { return $lines }
    }
    if {$setup != 0 || $hold != 0} {
        error "fit_model: $pin has a $type arc, which cannot be fitted"
    }
    return $lines
}

set file [open $unfitted]
set text [split [read $file] "\n"]
close $file
set out [open $views/kromeriz_pnc_$tag.lib w]
set pin ""
set group {}
set depth 0
foreach line $text {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {$depth == 0 && [regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set group {}
    }
    if {$depth > 0 || [regexp {^\s*timing\(\)\s*\{} $line]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            foreach fitted [fitted_group $pin $group $moves] { puts $out $fitted }
        }
        continue
    }
    puts $out $line
}
close $out

# summary
foreach side {setup hold} index {0 1} {
    set worst {0 -}
    dict for {port move} $moves {
        if {[lindex $move $index] > [lindex $worst 0]} { set worst [list [lindex $move $index] $port] }
    }
    set count [llength [lmap move [dict values $moves] { expr {[lindex $move $index] > 0 ? 1 : [continue]} }]]
    puts [format "views: %s model %s moved at %d ports, most %.2f ps at %s" $tag $side $count {*}$worst]
}
