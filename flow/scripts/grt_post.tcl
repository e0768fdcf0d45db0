# shift-mode hold on global-route parasitics
# The stage's own repair ran with test_mode held low. The scan port gates and
# the reset bypass are repaired here with test_mode high, scan_en left free,
# and setup misses allowed, as in the tree stage's pass.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose -allow_setup_violations
set_case_analysis 0 [get_ports test_mode]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end
set_case_analysis 1 [get_ports test_mode]
report_checks -path_delay min -corner fast -group_path_count 5 -format end
set_case_analysis 0 [get_ports test_mode]
