# Reads the placed design with the constraints of one mode and fails on
# anything that sign-off would find unconstrained or illegal.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)
set mode $::env(PNC_MODE)
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}

puts "constraints: reading $::env(PNC_SDC_FILE) in $mode mode"
read_sdc $::env(PNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "constraints: checking"
check_setup -verbose
report_checks -unconstrained -path_delay max -group_path_count 5 -format end
puts "constraints: done"

if {$mode ne "flow"} {
    exit
}

set block [ord::get_db_block]
set failures 0

# placement
# check_placement returns nothing and raises an error on a violation.
if {[catch {check_placement -verbose} message]} {
    puts "placement: $message"
    incr failures
} else {
    puts "placement: legal"
}

# macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "macro $name: outside the die"
        incr failures
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "macro $name: off the manufacturing grid"
        incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macro $name: not fixed"
        incr failures
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macro $name: overlaps [$other getName]"
            incr failures
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros] checked"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts "supplies: $unconnected unconnected supply pins"
if {$unconnected} {
    incr failures
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "supplies: $net fails the grid check: $message"
        incr failures
    } else {
        puts "supplies: $net connected"
    }
}

if {$failures} {
    error "placed design: $failures failures"
}
puts "placed design: clean"
