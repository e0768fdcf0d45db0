# Timing and cell figures of the placed design at the slow corner.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_ODB)
read_sdc $::env(PNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {cells 0 flops 0 slvt 0 lvt 0 rvt 0 taps 0 macros 0}
set area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $cell_area}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set area [expr {$area + $cell_area}]
    if {[string match *DF* $name]} {
        dict incr counts flops
    }
    switch -glob $name {
        *_SL {dict incr counts slvt}
        *_L {dict incr counts lvt}
        *_R {dict incr counts rvt}
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $::env(PNC_REPORT) w]
puts $report "# written by flow/scripts/place_report.tcl"
puts $report [format "cells %d (flops %d), area %.1f um2, taps %d, macros %d" \
    [dict get $counts cells] [dict get $counts flops] $area [dict get $counts taps] [dict get $counts macros]]
puts $report [format "vt share: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
    [expr {100.0 * [dict get $counts lvt] / [dict get $counts cells]}] \
    [expr {100.0 * [dict get $counts rvt] / [dict get $counts cells]}]]
puts $report [format "utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $all_area / $core_area}]]
puts $report [format "setup wns %.1f ps, tns %.1f ps (slow corner)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_end [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1] 0]
puts $report [format "hold wns %.1f ps (fast corner, ideal clocks)" [sta::time_sta_ui [$hold_end slack]]]

# worst setup endpoints with their unit and logic depth
puts $report ""
puts $report [format "%9s %6s  %-28s %s" "slack ps" "levels" "unit" "endpoint (from)"]
set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 25 \
                   -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 24] {
    set levels 0
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock_src $pin]} {
            continue
        }
        set start [get_full_name $pin]
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
            incr levels
        }
    }
    set end [get_full_name [$path_end pin]]
    set unit [regsub {\.[^.]*$} [regsub {/[^/]*$} $end ""] ""]
    if {$unit eq [regsub {/[^/]*$} $end ""]} {
        set unit top
    }
    puts $report [format "%9.1f %6d  %-28s %s (%s)" [sta::time_sta_ui [$path_end slack]] \
        [expr {max($levels - 1, 0)}] $unit $end $start]
}
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow \
    -fields {slew cap fanout} -digits 1 > $::env(PNC_REPORT).paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -corner slow \
    -format end > $::env(PNC_REPORT).ends
