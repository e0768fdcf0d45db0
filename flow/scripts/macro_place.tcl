# Bank macros sit in one row along the north edge as four pairs, layer 0 to
# the west and layer 1 to the east. The two macros of a pair face their pins
# into a shared channel: R180 for the west one and MX for the east one, so
# address and control pins end up at the south end. The estimate macro sits
# between the layer groups.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set banks {}
set estimate {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_2048x39"
        && [regexp {u_buf_l([01])_s([01])_(even|odd)} $name -> layer slot bank]} {
        dict set banks $layer$slot$bank $inst
    } elseif {$master eq "fakeram_256x64" && [string match *u_est* $name]} {
        lappend estimate $inst
    }
}
if {[dict size $banks] != 8 || [llength $estimate] != 1} {
    error "macro placement: found [dict size $banks] bank macros and [llength $estimate] estimate macros"
}
set estimate [lindex $estimate 0]

set bank_master [[lindex [dict values $banks] 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set estimate_width [expr {[[$estimate getMaster] getWidth] / double($dbu)}]
set estimate_height [expr {[[$estimate getMaster] getHeight] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $bank_width + $channel}]
set pair_gap [expr {2 * $halo_x}]
set side [expr {($core_x1 - $core_x0 - 4 * $pair_width - 2 * $pair_gap - $estimate_width) / 2}]
if {$side < 14 + 2 * $halo_x} {
    error [format "macro placement: %.2f um beside the estimate macro leaves rows without taps" $side]
}

proc snap {value} {
    return [expr {floor($value / 0.054 + 1e-6) * 0.054}]
}

# place_macro moves a macro onto the track grid, so start one M4 pitch low
set y [expr {$core_y1 - $bank_height - 0.048}]
set x $core_x0
foreach layer {0 1} {
    foreach slot {0 1} {
        set west [dict get $banks ${layer}${slot}even]
        set east [dict get $banks ${layer}${slot}odd]
        set west_x [snap $x]
        set east_x [snap [expr {$x + $bank_width + $channel}]]
        place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation R180
        place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation MX
        # The channel is kept free of logic by a soft blockage, so that
        # global placement leaves it to the pin escapes while legalization
        # can still put the repair buffers of the macro nets there.
        set channel_x0 [expr {$west_x + $bank_width}]
        set blockage [odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] \
            [expr {round($y * $dbu)}] [expr {round($east_x * $dbu)}] [$core yMax]]
        $blockage setSoft
        set x [expr {$x + $pair_width}]
        if {$slot == 0} {
            odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
                [expr {round(($x + $pair_gap) * $dbu)}] [$core yMax]
            set x [expr {$x + $pair_gap}]
        }
    }
    if {$layer == 0} {
        set estimate_x [snap [expr {$x + $side}]]
        place_macro -macro_name [$estimate getName] \
            -location [list $estimate_x [expr {$core_y1 - $estimate_height - 0.048}]] -orientation MX
        set x [expr {$x + 2 * $side + $estimate_width}]
    }
}

foreach inst [concat [dict values $banks] [list $estimate]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
