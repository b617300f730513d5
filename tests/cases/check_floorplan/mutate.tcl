# A placed btx with four floorplan faults: a lower symbol bank turned to R0, a cell moved into a
# macro halo, a mapper pin moved to the south edge and the die widened by 10 sites.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set lower [lindex [lsort -integer -index 0 $banks] 0 1]
$lower setPlacementStatus PLACED
$lower setOrient R0
puts "mutate: [$lower getName] turned to R0"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$lower getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$box xMin] + 5 * $dbu}] [expr {[$box yMax] + 5 * $dbu}]
  puts "mutate: [$inst getName] moved into the halo"
  break
}

set pin [lindex [[$block findBTerm sym_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set layer [[ord::get_db_tech] findLayer Metal2]
odb::dbBox_create $pin $layer [expr {100 * $dbu}] 0 [expr {100 * $dbu + $width}] $height
puts "mutate: sym_valid moved to the south edge"

set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + round(4.8 * $dbu)}] [$die yMax]
$block setDieArea $wider
puts "mutate: die widened by 4.8 um"

write_db $::env(BAD_ODB)
