source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED WIRES
# Hold is judged on extracted wires at each corner. New nets have no parasitics until they are
# routed, so the margin covers the short wires of the inserted cells.
set spef $::env(RESULTS_DIR)/eco_input.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
report_check_types -min_delay -violators > $::env(REPORTS_DIR)/eco_hold_before.rpt

# NOTHING TO MEND
# Without a hold miss inside the margin, and without early free registers, the routed database is
# kept as it is.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco_hold: worst hold $worst_hold ns against a margin of $::env(BTX_ECO_HOLD_MARGIN) ns"
set early_apply 0
source flow/clock_early.tcl
if {$worst_hold >= $::env(BTX_ECO_HOLD_MARGIN) && ![dict size $early_groups]} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# CLOCK AND HOLD REPAIR
# Placed cells are locked, so only the new cells move in legalisation. Early free registers get
# their repeaters first, because those move hold at their own paths.
remove_fillers
set before {}
set unlocked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unlocked $inst
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set early_apply 1
source flow/clock_early.tcl
repair_timing -hold -hold_margin $::env(BTX_ECO_HOLD_MARGIN) -match_cell_footprint -verbose
detailed_placement
foreach inst $unlocked { $inst setPlacementStatus PLACED }

# CHANGED NETS
# Every net on a new or moved cell loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
puts "eco_hold: [dict size $changed] nets to route again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ROUTING
# The router stops on a few old wires that it cannot read (DRT-1010, on SRAM tie nets of run r08).
# Those nets lose their wires as well and are routed again with the rest.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set unreadable [lsort -unique [lmap {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $output] { set name }]]
  if {$attempt >= 2 || ![llength $unreadable]} { error "eco_hold: detailed_route failed: $message" }
  puts "eco_hold: [llength $unreadable] nets with unreadable wires routed again: $unreadable"
  global_route -start_incremental
  foreach name $unreadable {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The new wires are extracted again for a last look, and the database is written as the fill
# stage's result, from which the final report and the GDS follow.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
report_check_types -min_delay -violators > $::env(REPORTS_DIR)/eco_hold_after.rpt
write_db $::env(RESULTS_DIR)/6_1_fill.odb
