# Router test, not called by the flow (run eco-4): the ECO stage's router
# call on a routed database, cut down to 30 two-pin nets that lose their
# wires while every other net is held, and one pass. With PNC_CLEAR_AP=0 the
# router crashed while writing its access points (segmentation fault in
# dbITerm::setAccessPoint); with PNC_CLEAR_AP=1, which clears the former
# points first as the ECO stage does, it ended and the design was routed.
#   PNC_ODB=build/flow/results/asap7/kromeriz_pnc/base/5_2_route_pre_eco.odb \
#   PNC_CLEAR_AP=1 openroad -no_init -no_splash -threads 6 -exit \
#       flow/trials/eco_access_points.tcl
read_db $::env(PNC_ODB)
source [file join [file dirname [info script]] .. scripts eco_util.tcl]
set block [ord::get_db_block]
set chosen {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getTermCount] != 2} continue
    if {[llength [$net getGuides]] == 0} continue
    lappend chosen [$net getName]
    if {[llength $chosen] >= 30} break
}
foreach name $chosen {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "eco_access_points: [llength $chosen] nets lose their wires"
if {$::env(PNC_CLEAR_AP)} {
    clear_access_points
    puts "eco_access_points: former access points cleared"
}
set held [hold_wiring $chosen]
detailed_route -droute_end_iter 1 -verbose 1
set violations [detailed_route_num_drvs]
release_wiring $held
puts "eco_access_points: router violations $violations, routed [design_is_routed]"
