source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(PNC_VIEWS)
set work $::env(PNC_VIEWS_WORK)
set tag $::env(PNC_VIEW_TAG)
set corner [string toupper $tag]

# timing model and abstract
read_liberty $views/kromeriz_pnc_$tag.lib
read_lef $::env(TECH_LEF)
read_lef $views/kromeriz_pnc.lef
set master [[ord::get_db] findMaster kromeriz_pnc]
if {$master eq "NULL"} {
    error "views-check: the LEF holds no kromeriz_pnc"
}
set failed {}

# outline
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts "views-check: abstract $width x $height um"

# pins, supplies and obstructions
set signals {}
set supplies {}
set pin_boxes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { lappend failed "$name has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "M9"} { lappend failed "$name on [[$box getTechLayer] getName]" }
        }
        continue
    }
    foreach box $boxes {
        if {[$box yMin] != 0} { lappend failed "$name off the south edge" }
        lappend pin_boxes [list $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set box [lindex $boxes 0]
    lappend signals [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [string tolower [$mterm getIoType]]]
}
if {![llength $supplies]} { lappend failed "no supply pin" }
set blocked {}
foreach box [$master getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    foreach pin $pin_boxes {
        lassign $pin name pin_layer x0 y0 x1 y1
        if {$pin_layer eq $layer && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend failed "$name under an obstruction"
        }
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} { lappend failed "no obstruction on $layer" }
}
puts "views-check: [llength $signals] signal pins, supplies [lsort $supplies] on M9, obstructions on [lsort [dict keys $blocked]]"

# pin order, west to east
set order {}
set last ""
set spans {}
foreach pin [lsort -integer -index 1 $signals] {
    set base [regsub {\[\d+\]$} [lindex $pin 0] ""]
    if {$base ne $last} { lappend order $base }
    set last $base
    set x [ord::dbu_to_microns [lindex $pin 1]]
    if {[dict exists $spans $base]} {
        lassign [dict get $spans $base] count west
        dict set spans $base [list [incr count] $west $x]
    } else {
        dict set spans $base [list 1 $x $x]
    }
}
set out [open $work/check/pins.txt w]
puts $out "pins from the LEF, west to east: name, count, centre of the westmost and eastmost pin in um"
dict for {base figures} $spans {
    puts $out [format "  %-12s %4d %9.3f %9.3f" $base {*}$figures]
}
close $out
set file [open $views/pin_order.cfg]
set expected {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend expected $line }
}
close $file
if {$order ne $expected} {
    lappend failed "pin order differs from pin_order.cfg"
}

# small top, one instance from the abstract and the model
source $::env(PNC_FLOW_DIR)/views/port_timing.tcl
model_top $work/check/kromeriz_pnc_top_$tag.v
read_sdc $views/kromeriz_pnc_func_$tag.sdc
# The model's arcs carry the block's derates, so they are not derated again.
set model_cell [get_lib_cells kromeriz_pnc_$tag/kromeriz_pnc]
set_timing_derate -cell_delay -early 1.0 $model_cell
set_timing_derate -cell_delay -late 1.0 $model_cell

# ports through the model, beside the database's figures
set table $work/check/ports_model_func_$tag.txt
port_table $table model
set database [read_port_table $work/ports_database_func_$tag.txt]
set model [read_port_table $table]
set out [open $work/check/model_func_$tag.txt w]
puts $out "ports through the $corner timing model, func mode: worst slack in ps, database against model"
dict for {group figures} $database {
    set row [list $group]
    foreach figure $figures other [dict get $model $group] {
        set difference [expr {$figure eq "-" || $other eq "-" ? "" : [format %+.1f [expr {$other - $figure}]]}]
        if {($figure eq "-") != ($other eq "-")} { lappend failed "$group constrained in one view only" }
        lappend row $figure $other $difference
    }
    puts $out [format "  %-18s setup %8s %8s %-8s hold %8s %8s %s" {*}$row]
}
close $out

# no port with more slack through the model than on the database
# Figures are kept to a hundredth of a picosecond, so any optimism shows. A
# model may be pessimistic.
port_slacks $work/check/port_slacks_model_func_$tag.txt
set database [read_port_slacks $work/port_slacks_database_func_$tag.txt]
set model [read_port_slacks $work/check/port_slacks_model_func_$tag.txt]
set optimistic {}
set out [open $work/check/model_ports_func_$tag.txt w]
puts $out "ports through the $corner timing model, func mode: worst slack in ps, database against model, more slack through the model marked"
dict for {port figures} $database {
    set row [list $port]
    foreach figure $figures other [dict get $model $port] side {setup hold} {
        set difference [expr {$figure eq "-" || $other eq "-" ? "" : [format %+.2f [expr {$other - $figure}]]}]
        if {($figure eq "-") != ($other eq "-")} {
            lappend failed "$port constrained in one view only"
        } elseif {$difference ne "" && $difference > 0} {
            lappend optimistic [list $difference "$port $side"]
            append difference " optimistic"
        }
        lappend row $figure $other $difference
    }
    puts $out [format "  %-16s setup %9s %9s %-17s hold %9s %9s %s" {*}$row]
}
close $out
set optimistic [lsort -real -decreasing -index 0 $optimistic]
puts "views-check: [llength $optimistic] port figures with more slack through the $corner model than on the database"
if {[llength $optimistic]} {
    lappend failed "more slack through the model at [llength $optimistic] port figures, up to [lindex $optimistic 0 0] ps\
        ([join [lmap item [lrange $optimistic 0 2] {lindex $item 1}] {, }])"
}

if {[llength $failed]} {
    error "views-check: [join $failed {, }]"
}
puts "views-check: LEF, $corner Liberty and pin order read back"
