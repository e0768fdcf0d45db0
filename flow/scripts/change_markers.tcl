# A closing pass's first session: the router's checker on the pass's input
# database, and the nets named by its markers beside a net of the earlier
# passes (PNC_ECO_OWN, their net lists) written to PNC_ECO_FREE, one name a
# line. It runs in a session of its own, since the checker leaves the
# router's view of the design behind, and a stage session that had run it
# before its repair stopped in its first round with DRT-1231 on a pin of a
# cell placed after the check (change-4's first try).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl
read_db $::env(PNC_ECO_IN)

set own {}
foreach file $::env(PNC_ECO_OWN) {
    set input [open $file]
    foreach name [split [read $input] \n] {
        if {$name ne ""} {
            lappend own $name
        }
    }
    close $input
}
if {![llength $own]} {
    error "change_markers: the earlier passes' net lists name no net"
}
set free {}
foreach marker [check_routing 0 $own] {
    foreach name [lindex $marker 1] {
        if {$name ni $free} {
            lappend free $name
        }
    }
}
set output [open $::env(PNC_ECO_FREE) w]
foreach name $free {
    puts $output $name
}
close $output
puts "change_markers: [llength $free] nets named by markers beside nets of the earlier passes"
