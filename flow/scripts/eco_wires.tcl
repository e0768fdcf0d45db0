read_db $::env(PNC_WIRES_ODB)
set block [ord::get_db_block]

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set dump [open $::env(PNC_WIRES_OUT) w]
set nets 0
set shapes 0
foreach net [$block getNets] {
    set lines {}
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [[$sbox getTechVia] getName] : [[$sbox getBlockVia] getName]}]
                    lappend lines "via $via [box_text $sbox]"
                } else {
                    lappend lines "[[$sbox getTechLayer] getName] [box_text $sbox]"
                }
            }
        }
    } elseif {[set wire [$net getWire]] ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
                    lappend lines "via $via [box_text $box]"
                } else {
                    lappend lines "[[$shape getTechLayer] getName] [box_text $box]"
                }
            }
        }
    }
    incr nets
    incr shapes [llength $lines]
    puts $dump "net [$net getName] [llength $lines]"
    foreach line [lsort $lines] {
        puts $dump $line
    }
}
close $dump
puts "eco_wires: $nets nets, $shapes shapes written to $::env(PNC_WIRES_OUT)"
if {$shapes == 0} {
    error "eco_wires: no wiring in $::env(PNC_WIRES_ODB)"
}
