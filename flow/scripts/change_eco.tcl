# The ECO stage of flow/scripts/eco.tcl, with its two hold repairs run by
# eco_repair_hold, so that the nets the repair leaves alone keep their
# extraction (run eco-6). The stage's script stays as release 1.1 ran it.
source $::env(PNC_FLOW_DIR)/scripts/eco_hold.tcl

# The new buffers' wires are unseen by the setup guard until the next
# extraction, so the flow mode's repair keeps 60 ps of setup (run eco-6:
# without it, setup at SS fell to -51.1 ps on estimates).
set ::change_setup_margin 60

rename repair_timing stage_repair_timing
proc repair_timing {args} {
    if {[info exists ::change_in_repair] || "-hold" ni $args} {
        return [stage_repair_timing {*}$args]
    }
    set index [lsearch -exact $args -hold_margin]
    set margin [lindex $args $index+1]
    set rest [lreplace $args $index $index+1]
    set rest [lsearch -all -inline -not -exact $rest -hold]
    if {"-allow_setup_violations" ni $rest} {
        lappend rest -setup_margin $::change_setup_margin
    }
    set ::change_in_repair 1
    set code [catch {eco_repair_hold $margin {*}$rest} result options]
    unset ::change_in_repair
    return -options $options $result
}

source $::env(PNC_FLOW_DIR)/scripts/eco.tcl
