# The last hold and slew misses are mended here on the routed design, in the router's own session,
# where a second detailed_route changes only the nets that the edits touch, as the flow's antenna
# rounds do.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unmended.odb
set block [ord::get_db_block]

# EXTRACTED WIRES
# extract_parasitics re-encodes every wire it reads and drops the router's min-area patches (run
# r09: 8,583 Metal2 faults), so the wires are extracted from a copy in a session of their own.
# New nets have no parasitics until they are routed, so the margins cover their short wires.
set spef $::env(RESULTS_DIR)/5_2_route_unmended.spef
set extract_script $::env(RESULTS_DIR)/5_2_route_extract.tcl
set handle [open $extract_script w]
puts $handle "read_db $::env(RESULTS_DIR)/5_2_route_unmended.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $spef"
close $handle
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $extract_script \
  > $::env(LOG_DIR)/5_2_route_extract.log 2>@1
source flow/corner_spef.tcl
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_ratio [sta::max_slew_check_slack_limit]
puts "detail_route_post: worst hold $worst_hold ns, worst slew [format %.3f $slew_ratio] of its limit to spare"
report_check_types -min_delay -max_slew -violators > $::env(REPORTS_DIR)/5_route_unmended.rpt
source flow/macro_lead.tcl

if {$worst_hold >= $::env(BTX_ROUTE_HOLD_MARGIN) && $slew_ratio >= $::env(BTX_ROUTE_SLEW_MARGIN) / 100.0
    && ![llength $lead_cells]} {
  puts "detail_route_post: nothing to mend"
  return
}

# REPAIR
# Placed cells are locked, so only new cells move in legalisation.
set before {}
set unlocked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unlocked $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# SRAM CLOCK LEAD
# Given no instance, remove_buffers strips every buffer of the design, the clock tree too, so it is
# called only with the delay cells that flow/macro_lead.tcl found.
if {[llength $lead_cells]} {
  set removed [lmap inst $lead_cells { sta::sta_to_db_inst $inst }]
  remove_buffers {*}$lead_cells
  foreach name $lead_cell_names {
    if {[$block findInst $name] ne "NULL"} { error "detail_route_post: delay cell $name is still in the design" }
  }
  set unlocked [lmap inst $unlocked { if {$inst in $removed} continue; set inst }]
  puts "detail_route_post: [llength $removed] SRAM clock delay cells removed"
}

repair_design -slew_margin $::env(BTX_ROUTE_SLEW_MARGIN) -cap_margin $::env(BTX_ROUTE_SLEW_MARGIN) -match_cell_footprint

# The flow counts antenna diodes as fanout and sign-off does not, so repair_design strings weak
# fanout buffers onto nets that sign-off passes (run r11: three sg13g2_buf_1 in a row cost a branch
# filter stage 1 ns). The new fanout buffers are taken out again.
set fanout_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [string match fanout* [lindex [split $name /] end]]} {
    lappend fanout_buffers $name
  }
}
if {[llength $fanout_buffers]} { remove_buffers {*}$fanout_buffers }
repair_timing -hold -hold_margin $::env(BTX_ROUTE_HOLD_MARGIN) -match_cell_footprint -verbose

# A resized cell can overlap its neighbours, so it is free to move in legalisation too.
foreach inst $unlocked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 1]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $unlocked { $inst setPlacementStatus PLACED }
global_route -end_incremental

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "detail_route_post: $changed new, moved or resized cells"

# ROUTING
detailed_route {*}$::all_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}
