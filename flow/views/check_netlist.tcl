source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set views $::env(PNC_VIEWS)
set work $::env(PNC_VIEWS_WORK)
set tag $::env(PNC_VIEW_TAG)
set mode $::env(PNC_MODE)

# netlist, parasitics and hand-off constraints
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_verilog $views/kromeriz_pnc.v
link_design kromeriz_pnc
read_spef $views/kromeriz_pnc_$tag.spef
read_sdc $views/kromeriz_pnc_${mode}_$tag.sdc
source $::env(PNC_FLOW_DIR)/views/port_timing.tcl

# parasitics on the same drivers as on the database
set file [open $work/drivers_database_$tag.txt]
set database [string trim [read $file]]
close $file
set netlist [unannotated_drivers]
if {$netlist ne $database} {
    error "views-check: unannotated and partly annotated drivers $netlist on the netlist, $database on the database"
}
puts "views-check: unannotated and partly annotated drivers $netlist, as on the database"

# ports against their budgets, beside the database's figures
# The hand-off numbers stand for the project's reference pins, so both must
# give the same slack within a picosecond.
set table $work/check/ports_netlist_${mode}_$tag.txt
port_table $table netlist
set database [read_port_table $work/ports_database_${mode}_$tag.txt]
set netlist [read_port_table $table]

set out [open $work/check/ports_${mode}_$tag.txt w]
puts $out "ports, $mode mode, [string toupper $tag]: worst slack in ps, database with the project SDC against netlist with SPEF and hand-off SDC"
set failed {}
dict for {group figures} $database {
    set row [list $group]
    foreach figure $figures other [dict get $netlist $group] {
        if {$figure eq "-" || $other eq "-"} {
            set difference [expr {$figure eq $other ? "" : "unmatched"}]
        } else {
            set difference [format %+.1f [expr {$other - $figure}]]
            if {abs($difference) > 1.0} { set difference "$difference over" }
        }
        if {[string match *over $difference] || $difference eq "unmatched"} { lappend failed $group }
        lappend row $figure $other $difference
    }
    puts $out [format "  %-18s setup %8s %8s %-10s hold %8s %8s %s" {*}$row]
}
close $out
if {[llength $failed]} {
    error "views-check: port slack of the netlist differs from the database's at [lsort -unique $failed]"
}
puts "views-check: netlist, SPEF and $mode constraints at [string toupper $tag] read back"
