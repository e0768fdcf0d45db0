# setup repair on the legal placement
# The floorplan's SETUP_SLACK_MARGIN holds its own repair off, so the margin
# is given here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose

# The flow holds test_mode low, so the timer leaves the test nets alone and
# repair_design passes over them: the test_mode net to the scan port gates
# and the reset bypass. Their slew and load are repaired with the case
# analysis lifted for the moment.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# legalize the new and resized cells
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
check_placement -verbose

# Buffers from timing-driven placement and repair, and the scan port gates,
# come without supply connections.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay min -group_path_count 3 -corner fast -format end
