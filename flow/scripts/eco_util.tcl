# Procedures shared by the ECO stage's sessions (eco_extract.tcl, eco.tcl)
# and by the router test flow/trials/eco_access_points.tcl.

# The technology LEF gives the cuts no resistance, so they get the platform's
# via values (setRC.tcl, in ohms here) while OpenRCX runs, and lose them
# again before anything else reads the database.
set ::eco_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Extraction re-encodes the wires of many nets (13,531 on route-6) without
# moving them, so a session that extracts writes no database afterwards
# unless the wiring it writes is meant to change.
proc eco_extract {spef} {
    set tech [ord::get_db_tech]
    define_process_corner -ext_model_index 0 X
    set kept {}
    foreach {layer ohms} $::eco_cut_ohms {
        set cut [$tech findLayer $layer]
        lappend kept $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach {cut ohms} $kept {
        $cut setResistance $ohms
    }
    write_spef $spef
}

# Extraction in a session reaches one corner only, so the parasitics are
# read back for each.
proc eco_read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Sign-off's shift mode differs from the flow mode for hold only by its case
# analysis on test_mode, so it is timed here by setting test_mode to 1. The
# SDC cannot be read a second time in one session. scan_en stays free in
# both, as a case analysis on it would leave the registers behind the clock
# gates without a clock.
proc eco_mode {mode} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports test_mode]
    } else {
        set_case_analysis 0 [get_ports test_mode]
    }
}

# While the router runs, every net that keeps its wiring is held as a
# special net: its shapes are copied into special wires, which the router
# reads as fixed shapes of that net and never rewrites, and its own wire is
# detached and set aside unchanged. Read as ordinary nets, the router took
# the routed nets of a new session as its own work (run eco-2: 1.76 million
# violations, breaks in nets it was not given, then a crash), and in the
# routing stage's own session it moved 31 of them (run eco-3).
proc hold_wiring {rerouted} {
    set block [ord::get_db_block]
    set skip {}
    foreach name $rerouted {
        dict set skip $name 1
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set held {}
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                } else {
                    set box [$shape getBox]
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr shapes
            }
        }
        # The guides are set aside too, since a later pass's incremental
        # global route starts from them (run eco-4: without them, 24 nets
        # that the second pass gave back to the router stayed unrouted).
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire $swire $guides
    }
    puts "eco: [expr {[llength $held] / 4}] nets held with $shapes shapes"
    return $held
}

# Each held net gets its own wire and guides back and loses the copies.
proc release_wiring {held} {
    foreach {net wire swire guides} $held {
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper term
            set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $copy setIsJumper $jumper
            $copy setIsConnectedToTerm $term
        }
    }
}

# The router writes the access points it finds into the database, and on a
# database that already holds a former call's points it crashed while writing
# them (run eco-4, second form: segmentation fault in
# dbITerm::setAccessPoint, reproduced on route-6's routed database with 30
# nets and no repair; with the points cleared first, the same call ended and
# wrote the database). The former points are cleared before each call.
proc clear_access_points {} {
    set block [ord::get_db_block]
    set classes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set index [$inst getPinAccessIdx]
        # new cells have no class yet
        if {$index < 0 || [dict exists $classes [$master getName] $index]} continue
        dict set classes [$master getName] $index 1
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                $mpin clearPinAccess $index
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach point [$bpin getAccessPoints] {
                odb::dbAccessPoint_destroy $point
            }
        }
    }
}

# Nets named in the router's violation report, as the database names them.
proc violation_nets {report} {
    set block [ord::get_db_block]
    set names {}
    set input [open $report]
    while {[gets $input line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {token name} [regexp -all -inline {net:(\S+)} $line] {
            if {[$block findNet $name] ne "NULL"} {
                lappend names $name
            } else {
                puts "eco: net $name of the router's report is not in the database"
            }
        }
    }
    close $input
    return $names
}

# Markers of a checker's report, each as {type nets layer x y}: the nets
# that its srcs line names and the centre of its box in microns.
proc report_markers {report} {
    set markers {}
    set type ""
    set nets {}
    set input [open $report]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {token name} [regexp -all -inline {net:(\S+)} $line] {
                lappend nets $name
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $type $nets $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        }
    }
    close $input
    return $markers
}

# The router judges no corner spacing between its own wires and the held
# ones, which it reads as special wiring (run route-7: 0 router violations,
# then 69 corner-spacing markers of sign-off's routing check, each pairing a
# routed net with a held one). So once the wiring is given back, the
# router's checker runs over the whole die with every net an ordinary one.
# The checker would reuse the router's view of the design, in which the
# held nets are still special, so the view is rebuilt first: pin_access
# reads the design afresh (its former access points cleared, as before a
# router call). The die is checked in horizontal strips, since the
# checker's tile workers for the whole die at once took 33 GB in a session
# of their own on route-7's ECO output, and 24 GB in eight strips.
# Returns the markers that name a net in routed, the nets routed this pass.
proc check_routing {round routed} {
    set report $::env(REPORTS_DIR)/5_2_eco_check_$round.rpt
    clear_access_points
    pin_access
    set die [[ord::get_db_block] getDieArea]
    set strips 8
    set height [expr {([$die yMax] - [$die yMin] + $strips - 1) / $strips}]
    set output [open $report w]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set y1 [expr {[$die yMin] + $strip * $height}]
        set y2 [expr {min($y1 + $height, [$die yMax])}]
        set part $report.$strip
        drt::check_drc -box [list [$die xMin] $y1 [$die xMax] $y2] -output_file $part
        if {![file exists $part]} {
            error "eco: the router's checker wrote no report for strip $strip"
        }
        set input [open $part]
        puts -nonewline $output [read $input]
        close $input
        file delete $part
    }
    close $output
    set named {}
    foreach name $routed {
        dict set named $name 1
    }
    set found {}
    set markers [report_markers $report]
    foreach marker $markers {
        foreach name [lindex $marker 1] {
            if {[dict exists $named $name]} {
                lappend found $marker
                break
            }
        }
    }
    puts "eco: round $round, the router's checker found [llength $markers] markers, [llength $found] of them naming a net routed again"
    foreach marker $found {
        lassign $marker type nets layer x y
        puts [format "eco:   %s on %s at %.3f %.3f um: %s" $type $layer $x $y [join $nets { }]]
    }
    return $found
}

# Windows around the violations of the router's report, in database units,
# as {xmin ymin xmax ymax} with the given margin in microns on every side.
proc violation_windows {report margin} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set windows {}
    set input [open $report]
    while {[gets $input line] >= 0} {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend windows [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
                [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
        }
    }
    close $input
    return $windows
}

# Held nets with a shape on M1 to M3, or a via between them, that reaches
# into one of the windows.
proc held_in_windows {held windows} {
    set names {}
    foreach {net wire swire guides} $held {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer [[$via getBottomLayer] getName]
                if {$layer ni {M1 M2}} continue
            } elseif {[[$sbox getTechLayer] getName] ni {M1 M2 M3}} {
                continue
            }
            set found 0
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                if {[$sbox xMin] <= $x2 && [$sbox xMax] >= $x1 && [$sbox yMin] <= $y2 && [$sbox yMax] >= $y1} {
                    set found 1
                    break
                }
            }
            if {$found} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# A net is marked changed for the incremental global route by taking one of
# its pins off and on again.
proc mark_for_global_route {net} {
    set term [lindex [concat [$net getITerms] [$net getBTerms]] 0]
    $term disconnect
    $term connect $net
}

# Nets, other than those named in skip, with a wire or via shape on M1 or M2
# that overlaps the outline of one of the cells. The outlines are binned on a
# 5 um grid.
proc nets_crossing_cells {cells skip} {
    set bin 5000
    set outlines {}
    foreach inst $cells {
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend outlines "$bx $by" $outline
            }
        }
    }
    set skipped {}
    foreach name $skip {
        dict set skipped $name 1
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $skipped [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set found 0
        $paths begin $wire
        while {!$found && [$paths getNextPath $path]} {
            while {!$found && [$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
                } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                    continue
                }
                set box [$shape getBox]
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                for {set bx [expr {$x1 / $bin}]} {!$found && $bx <= $x2 / $bin} {incr bx} {
                    for {set by [expr {$y1 / $bin}]} {!$found && $by <= $y2 / $bin} {incr by} {
                        if {![dict exists $outlines "$bx $by"]} continue
                        foreach outline [dict get $outlines "$bx $by"] {
                            lassign $outline cx1 cy1 cx2 cy2
                            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                                set found 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$found} {
            lappend names [$net getName]
        }
    }
    return $names
}

