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

# STAGE BALANCE
# The stage balance asks every arithmetic stage's worst slack within 1.5 ns of the best stage's.
# On the routed wires a stage register whose data pin lies further than BTX_ROUTE_STAGE_SPREAD
# below the best stage, behind a slow edge on a long wire, gets a buffer beside the wire's driver
# (run r37: an sg13g2_xnor2_1 driving 46 fF to horner_stage8, 1.523 ns below ramp_stage12).
set ::SIGNOFF_MODE func
source $::env(BTX_SDC)
set stage_worst {}
set stage_slacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} { continue }
  if {![regexp {(?:^|[./])([a-z]+)_stage([0-9]+)_} [$inst getName] -> section stage]} { continue }
  if {[string match *_valid_q* [$inst getName]]} { continue }
  set pin [get_pins -quiet [$inst getName]/D]
  if {$pin eq ""} { continue }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} { continue }
  lappend stage_slacks [list $pin $slack]
  set key ${section}_stage$stage
  if {![dict exists $stage_worst $key] || $slack < [dict get $stage_worst $key]} {
    dict set stage_worst $key $slack
  }
}
set stage_best [tcl::mathfunc::max {*}[dict values $stage_worst]]
set stage_pins {}
foreach entry $stage_slacks {
  lassign $entry pin slack
  if {$slack < $stage_best - $::env(BTX_ROUTE_STAGE_SPREAD) && [get_property $pin slew_max] > 0.25} {
    lappend stage_pins $pin
  }
}
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(BTX_SDC)
puts "detail_route_post: best stage slack [format %.3f $stage_best] ns, [llength $stage_pins] stage registers to buffer"

if {$worst_hold >= $::env(BTX_ROUTE_HOLD_MARGIN) && $slew_ratio >= $::env(BTX_ROUTE_SLEW_MARGIN) / 100.0
    && ![llength $lead_cells] && ![llength $stage_pins]} {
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

# The stage buffers are made in odb, because insert_buffer stops in an incremental global route.
set stage_master [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach pin $stage_pins {
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set buffer [odb::dbInst_create $block $stage_master stage_buffer_$index]
  set buffered [odb::dbNet_create $block stage_net_$index]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr index
}
if {$index} {
  global_connect
  puts "detail_route_post: $index stage buffers"
}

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
