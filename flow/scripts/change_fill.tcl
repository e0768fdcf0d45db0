source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(PNC_CHANGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill cells of the start database go back to their places where no new
# cell took them, so that they keep their names; the fill stage fills the
# rest. Placed cells are binned by row and 1 um of x.
set bin [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken "$y $x" [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
}

set restored 0
set left 0
set input [open $::env(PNC_CHANGE_SPACERS)]
while {[gets $input line] >= 0} {
    lassign $line name master_name x y orient status
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set free 1
    for {set column [expr {$x / $bin}]} {$free && $column <= ($x2 - 1) / $bin} {incr column} {
        if {![dict exists $taken "$y $column"]} continue
        foreach box [dict get $taken "$y $column"] {
            lassign $box bx1 bx2 by1 by2
            if {$bx1 < $x2 && $bx2 > $x && $by1 < $y2 && $by2 > $y} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr left
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
close $input
puts "change: $restored fill cells back in place, $left under new cells"
write_db $::env(PNC_CHANGE_OUT)
