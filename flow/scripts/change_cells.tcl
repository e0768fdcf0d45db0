# Writes one line per instance of a database: name, master, place and
# orientation, so that change_except.py can name the start cells that the
# ECO moved. PNC_CELLS_ODB is read, PNC_CELLS_OUT written.
read_db $::env(PNC_CELLS_ODB)
set dump [open $::env(PNC_CELLS_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set location [$inst getLocation]
    puts $dump "[$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
    incr count
}
close $dump
puts "change_cells: $count instances written to $::env(PNC_CELLS_OUT)"
