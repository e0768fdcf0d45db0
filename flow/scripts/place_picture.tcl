# cells, macros and blockages; wires, straps and pins off
read_db $::env(PNC_ODB)
set block [ord::get_db_block]
puts "placement picture: [llength [$block getInsts]] instances"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# save_image only warns when it fails, so the file is checked.
file delete -force $::env(PNC_PICTURE)
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dy]] / 1200.0}] $::env(PNC_PICTURE)
if {![file exists $::env(PNC_PICTURE)]} {
    error "placement picture: $::env(PNC_PICTURE) was not written"
}
