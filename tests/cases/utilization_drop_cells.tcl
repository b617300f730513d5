# Every sg13g2_nand2_1 is removed from the floorplan, about 3 points of utilization.
read_db $::env(GOOD_ODB)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "no sg13g2_nand2_1 to remove"
  exit 1
}
puts "removed $removed sg13g2_nand2_1"
write_db $::env(BAD_ODB)
