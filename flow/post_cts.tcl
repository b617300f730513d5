# TREE BALANCE
# Gated branches are balanced on the propagated tree before the constraints are read again, so that
# the port budgets count from the final mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BTX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLY CONNECTIONS
global_connect
