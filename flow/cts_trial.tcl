# Clock-tree trial on the placed design with the planned trunk: sg13g2_buf_16 for the root and
# the upper levels, leaves clustered eight to a buffer for the kit's fanout limit of 8.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# TREE
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers 500 -branching_point_buffers_distance 400 \
  -balance_levels -repair_clock_nets
detailed_placement

# TIMING
set ::clock_tree_built 1
source $::env(BTX_SDC)
estimate_parasitics -placement

# REPORT
# Insertion delay is the network latency at the register clock pins, and skew its spread.
foreach clock {clk_sample clk_fabric} {
  report_clock_latency -clocks $clock -scenes slow -digits 3
}
report_clock_skew -setup -scenes slow -digits 3

set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName] -> kind]} {
    dict incr tree_cells "$kind [[$inst getMaster] getName]"
  }
}
dict for {kind count} $tree_cells { puts "tree cells: $kind $count" }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The clock path to the latest and the earliest register of each domain, buffer by buffer, from
# the per-register latencies that the constraints' helper (sourced by the SDC) measures.
set latencies [::clock_arrival::latencies]
foreach clock {clk_sample clk_fabric} {
  set ranked {}
  dict for {pin corners} [dict get $latencies $clock] {
    lappend ranked [list [dict get $corners slow] [get_full_name $pin]]
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach {label entry} [list earliest [lindex $ranked 0] latest [lindex $ranked end]] {
    lassign $entry seconds name
    puts [format "%s %s register: %s at %.3f ns" $clock $label $name [expr {$seconds * 1e9}]]
    report_checks -from [get_pins $name] -path_delay max -corner slow -format full_clock_expanded \
      -fields {fanout cap slew} -digits 3 -group_path_count 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/4_cts_trial.odb
