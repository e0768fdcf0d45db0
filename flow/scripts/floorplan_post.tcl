source $::env(PNC_FLOW_DIR)/scripts/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan replacement
# scan_replace crashes on this platform, so plain flops are swapped for their
# scan twins here. SE joins scan_en now; SI is stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan replacement: $replaced flops"

# pins
# Every port goes on the south edge on M5, in the order of the pin order
# file, spread evenly across the edge on M5 tracks.
set ports {}
set channel [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $line} {
            lappend bits [list -1 $bterm_name]
        } elseif {[regexp {^(.*)\[(\d+)\]$} $bterm_name -> base index] && $base eq $line} {
            lappend bits [list $index $bterm_name]
        }
    }
    if {![llength $bits]} {
        error "pin order: no port $line"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ports [lindex $bit 1]
    }
}
close $channel

set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $ports} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pin order: ports missing from $::env(PIN_ORDER_FILE): $missing"
}
if {[llength [lsort -unique $ports]] != [llength $ports]} {
    error "pin order: a port is listed twice"
}

set die [$block getDieArea]
set track_pitch 0.048
set track_offset 0.012
set edge_clearance 5.0
set first [expr {[$die xMin] / double($dbu) + $edge_clearance}]
set last [expr {[$die xMax] / double($dbu) - $edge_clearance}]
set tracks [expr {int(($last - $first) / $track_pitch) / ([llength $ports] - 1)}]
set pitch [expr {$tracks * $track_pitch}]
set start [expr {$track_offset + ceil(($first - $track_offset) / $track_pitch) * $track_pitch}]
set y [expr {[$die yMin] / double($dbu)}]
set index 0
foreach port $ports {
    set x [expr {$start + $index * $pitch}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
}
puts [format "pins: %d on the south edge, pitch %.3f um" [llength $ports] $pitch]
