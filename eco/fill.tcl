read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

# FILL
# The sites that the logic, the moved cells and the diodes left free get the flow's fill cells.
proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { incr count }
  }
  return $count
}
set before [fill_count]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
set after [fill_count]
check_placement -verbose
puts "eco_fill: fill cells $before before, [expr {$after - $before}] added, $after after"

# SUPPLY CONNECTIONS
global_connect
write_db $::env(ECO_FILLED_ODB)
