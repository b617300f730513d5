# GATED BRANCHES
# The gated branches were balanced on placement estimates, and the global routes slow the free tree
# more than the short gated branches. They are balanced again on the routes, which are then made
# afresh, because insert_buffer stops in an incremental global route.
foreach inst $::btx_clock_cells { $inst setDoNotTouch 0 }
foreach net $::btx_clock_nets { $net setDoNotTouch 0 }
estimate_parasitics -global_routing
set balance_parasitics -global_routing
set balance_passes 1
source flow/clock_balance.tcl
detailed_placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balanced.rpt

# HOLD
# The delayed gates move hold at their registers, so hold is repaired again on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in with a 30% margin on the ratios, because the router's final wires run longer than
# the global routes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
