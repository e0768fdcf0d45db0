# On a routed database repair_timing sets the parasitics source to
# detailed_routing, and every net the hold repair touches is then estimated
# again from its global route, a net whose trial buffer the journal takes
# back included, since the journal restores the netlist but not the
# parasitics. Such a net keeps the estimate in place of its extraction, and
# the ends behind it are counted as repaired (run eco-6). Here the repair
# runs with no parasitics source, so that nets it leaves alone keep their
# extracted values.
#
# Note that the nets of a new buffer then carry pin capacitance only until
# the next extraction, so the repair's setup guard does not see the
# buffer's wire. A setup margin must be given to cover it (run eco-6).
proc eco_repair_hold {margin args} {
    if {[est::have_estimated_parasitics]} {
        error "eco_repair_hold: a parasitics source is already set in this session"
    }
    # repair_timing picks detailed_routing whenever the design is routed
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {
        return 0
    }
    set code [catch {repair_timing -hold -hold_margin $margin {*}$args} result options]
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    return -options $options $result
}
