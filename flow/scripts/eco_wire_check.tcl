lassign $argv before_file after_file rerouted_file
if {$rerouted_file eq ""} {
    puts stderr "usage: tclsh eco_wire_check.tcl BEFORE.wires AFTER.wires REROUTED.txt"
    exit 2
}

proc read_wires {file_name} {
    set wires {}
    set input [open $file_name]
    set name ""
    set left 0
    while {[gets $input line] >= 0} {
        if {$left == 0} {
            if {![regexp {^net (\S+) (\d+)$} $line -> name left]} {
                error "$file_name: unexpected line '$line'"
            }
            dict set wires $name {}
        } else {
            dict lappend wires $name $line
            incr left -1
        }
    }
    close $input
    if {$left != 0} {
        error "$file_name: net $name ends early"
    }
    if {[dict size $wires] == 0} {
        error "$file_name: no nets"
    }
    return $wires
}

set before [read_wires $before_file]
set after [read_wires $after_file]
set rerouted {}
set input [open $rerouted_file]
foreach name [split [read -nonewline $input] \n] {
    if {$name ne ""} {
        dict set rerouted $name 1
    }
}
close $input

set kept 0
set failures {}
dict for {name shapes} $before {
    if {[dict exists $rerouted $name]} continue
    if {![dict exists $after $name]} {
        lappend failures "$name: missing after the ECO"
    } elseif {[dict get $after $name] ne $shapes} {
        set old [llength $shapes]
        set new [llength [dict get $after $name]]
        lappend failures "$name: wiring changed ($old shapes before, $new after)"
    } else {
        incr kept
    }
}
dict for {name shapes} $after {
    if {![dict exists $before $name] && ![dict exists $rerouted $name]} {
        lappend failures "$name: new net that the ECO did not list"
    }
}

puts "eco_wire_check: [dict size $before] nets before, [dict size $after] after, [dict size $rerouted] listed as rerouted"
puts "eco_wire_check: $kept untouched nets with unchanged wiring"
foreach failure [lrange $failures 0 19] {
    puts "eco_wire_check: $failure"
}
if {[llength $failures]} {
    puts "eco_wire_check: FAIL, [llength $failures] untouched nets differ"
    exit 1
}
if {$kept == 0} {
    puts "eco_wire_check: FAIL, nothing compared"
    exit 1
}
puts "eco_wire_check: PASS"
