# Sizes the core from the netlist. Standard cells count as they will stand
# after scan replacement, and taps and macros count as placed cells, so the
# starting utilization matches the way sign-off reports it.
source $::env(PNC_FLOW_DIR)/scripts/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set scan_master [scan_twin $inst]
    if {$scan_master ne ""} {
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# taps: one per 25 um of row plus two end caps, iterated with the core size
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set taps_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $taps_area) / $utilization}]
    set height [expr {sqrt($core_area / $aspect)}]
    set width [expr {$aspect * $height}]
    set rows [expr {$height / $row_height}]
    set taps_area [expr {$rows * (2 + $width / 25.0) * $tap_area}]
}

set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
puts [format "floorplan sizing: core for %s%% would be %.3f x %.3f um" \
    $::env(FLOORPLAN_UTILIZATION) $width $height]

# the outline frozen at RTL freeze
lassign $::env(PNC_CORE_SIZE) width height
set margin $::env(FLOORPLAN_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "floorplan sizing: cells %.1f um2, macros %.1f um2, taps %.1f um2" \
    $cell_area $macro_area $taps_area]
puts [format "floorplan sizing: core %.3f x %.3f um, %.2f%% used" $width $height \
    [expr {100.0 * ($cell_area + $macro_area + $taps_area) / ($width * $height)}]]
