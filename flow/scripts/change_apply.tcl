source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNC_CHANGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PNC_FLOW_DIR)/scripts/scan_util.tcl
source $::env(PNC_FLOW_DIR)/scripts/eco_util.tcl
source $::env(PNC_CHANGE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the database escapes the brackets of names from the netlist
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "change: instance $name is not in the database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "change: [$inst getName] has no pin $pin"
    }
    return [$iterm getNet]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# fill out of the way, put back after the repair
set spacers [open $::env(PNC_CHANGE_SPACERS) w]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    puts $spacers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    incr count
}
close $spacers
puts "change: $count fill cells taken out"

global_route -start_incremental

# nets the database already carries
array set net_map {}
set added {}
set ties 0
foreach entry $change_nets {
    lassign $entry name kind driver loads
    if {$kind eq "old"} {
        set found NULL
        foreach {inst_name pin} [join $driver] {
            set inst [$block findInst [db_name $inst_name]]
            if {$inst ne "NULL"} {
                set found [pin_net $inst $pin]
                break
            }
        }
        if {$found eq "NULL"} {
            error "change: no net of the database carries $name"
        }
        set net_map($name) $found
    } elseif {$kind eq "const"} {
        set master [$db findMaster [expr {$driver ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set tie [odb::dbInst_create $block $master eco_tie_[incr ties]]
        set net [odb::dbNet_create $block eco_tie_net_$ties]
        [$tie findITerm [expr {$driver ? "H" : "L"}]] connect $net
        set net_map($name) $net
        lappend added $tie
    }
}

# Output ports keep the net of their buffers, with a new driver in place of
# the old cone's last gate.
set touched {}
set orphans {}
foreach entry $change_ports {
    set port [lindex $entry 0]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [db_name $port]]
    }
    if {$bterm eq "NULL"} {
        error "change: no port $port"
    }
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "change: the net of port $port has no driver"
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set net [pin_net $inst A]
    }
    $driver disconnect
    set net_map($port) $net
    lappend touched [$net getName]
    lappend orphans [$inst getName]
}

# new nets
foreach entry $change_nets {
    lassign $entry name kind
    if {$kind ne "new" || [info exists net_map($name)]} continue
    set net_map($name) [odb::dbNet_create $block [db_name eco_$name]]
    lappend touched [$net_map($name) getName]
}

# new gates and registers
foreach entry $change_gates {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master [db_name eco_$name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net_map($net)
    }
    lappend added $inst
}
set registers {}
foreach entry $change_registers {
    lassign $entry name master_name pins clock_like
    # the scan twin, as the floorplan stage swaps every flop but the
    # synchronizers
    set master [$db findMaster $master_name]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor] && ![scan_excluded $name]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    foreach {pin net} $pins {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect $net_map($net)
    }
    lappend added $inst
    lappend registers [list $inst [db_inst $clock_like]]
}

# changed ends of registers and macros
foreach entry $change_ends {
    lassign $entry inst_name pin net
    set inst [db_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net_map($net)
    lappend touched [$old getName] [$net_map($net) getName]
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
        lappend orphans [[$driver getInst] getName]
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}

# logic that no longer drives anything, cone by cone
set removed {}
while {[llength $orphans]} {
    set inst [$block findInst [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]} continue
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $iterm && [$other isInputSignal]} {
                    incr loads
                }
            }
            incr loads [llength [$net getBTerms]]
        } else {
            lappend inputs $net
        }
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                lappend touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        lappend touched [$net getName]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend orphans [[$driver getInst] getName]
        }
    }
}
puts "change: [llength $added] cells added, [llength $removed] removed"
set listing [open $::env(PNC_CHANGE_REMOVED) w]
puts $listing [join [lsort $removed] \n]
close $listing

# first places from the cells each new cell connects to, then legal places
# with every other cell locked
array set place {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[info exists place($neighbour)]} {
                    lassign $place($neighbour) x y
                } elseif {[$neighbour isPlaced]} {
                    lassign [inst_centre $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set place($inst) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $added {
    if {![info exists place($inst)]} {
        error "change: no connected cell places [$inst getName]"
    }
    lassign $place($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set worst 0
foreach inst $added {
    set moved [distance $place($inst) [inst_centre $inst]]
    if {$moved > $worst} {
        set worst $moved
    }
}
puts [format "change: new cells legalized at most %.2f um from their first places" [expr {double($worst) / $dbu}]]

# Leaves of the clock tree that a register reaches: the tree is followed up
# from its clock pin through buffers to the root, and down again to every
# net with a register or clock gate on it.
proc clock_leaves {register} {
    set net [pin_net $register CLK]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match {BUF*} [$master getName]]} break
        set net [pin_net [$driver getInst] A]
    }
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match {BUF*} $name]} {
                # the tree's dummy loads drive nothing
                set below [pin_net $inst Y]
                if {$below ne "NULL"} {
                    lappend nets $below
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $name]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# each new register on the nearest leaf of its clock, on the scan enable of
# the nearest scan flop of that leaf, and into the chain right after it
set chained {}
foreach entry $registers {
    lassign $entry inst like
    set here [inst_centre $inst]
    set best ""
    foreach leaf [clock_leaves $like] {
        set driver [$leaf getFirstOutput]
        set there [expr {$driver eq "NULL" ? $here : [inst_centre [$driver getInst]]}]
        if {$best eq "" || [distance $here $there] < $best_distance} {
            set best $leaf
            set best_distance [distance $here $there]
        }
    }
    [$inst findITerm CLK] connect $best
    lappend touched [$best getName]

    if {[$inst findITerm SI] eq "NULL"} continue
    set candidates {}
    foreach iterm [$best getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [lsearch -exact $chained $other] >= 0 || [$other findITerm SI] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend candidates [list [distance $here [inst_centre $other]] $other]
    }
    # the scan input fed from a flop, through its hold buffers; a flop that
    # ends its chain feeds none
    set next ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set flop [lindex $candidate 1]
        set nets [list [pin_net $flop QN]]
        while {$next eq "" && [llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set other [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $iterm
                    break
                }
                if {[regexp {^(BUF|HB)} [[$other getMaster] getName]]} {
                    lappend nets [pin_net $other Y]
                }
            }
        }
        if {$next ne ""} break
    }
    if {$next eq ""} {
        error "change: no scan flop on the leaf of [$inst getName] continues its chain"
    }
    [$inst findITerm SE] connect [pin_net $flop SE]
    lappend touched [[pin_net $flop SE] getName]
    set link [$next getNet]
    $next disconnect
    $next connect [pin_net $inst QN]
    [$inst findITerm SI] connect $link
    lappend touched [$link getName]
    lappend chained $inst
    puts "change: [$inst getName] on [$best getName], scan after [$flop getName]"
}

# Wiring on M1 or M2 over a new cell would sit on the access points of its
# pins, as in the release's ECO stage (run eco-4), so those nets are routed
# again too.
set crossing [nets_crossing_cells $added [lsort -unique $touched]]
foreach name $crossing {
    mark_for_global_route [$block findNet $name]
    lappend touched $name
}
puts "change: [llength $crossing] nets with wiring on M1 or M2 over a new cell"

# changed nets lose their wiring, to be routed by the ECO stage
set seen {}
foreach name $touched {
    set net [$block findNet $name]
    if {[dict exists $seen $name] || $net eq "NULL"} continue
    dict set seen $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set listing [open $::env(PNC_CHANGE_NETS) w]
puts $listing [join [lsort -unique $touched] \n]
close $listing
puts "change: [dict size $seen] nets to route"
global_route -end_incremental -allow_congestion

write_db $::env(PNC_CHANGE_OUT)
