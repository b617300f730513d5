# One NAND2 in the mixer that drives a register's D pin becomes a NOR2 with the same pins, which
# changes that register's next state and nothing else.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set twins {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand2_2 sg13g2_nor2_2}
set chosen ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![string match u_mixer/* [$inst getName]] || ![dict exists $twins $master]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      set chosen $inst
      break
    }
  }
  if {$chosen ne ""} break
}
if {$chosen eq ""} {
  puts "no NAND2 in the mixer drives a D pin"
  exit 1
}

set master [[$chosen getMaster] getName]
$chosen swapMaster [[ord::get_db] findMaster [dict get $twins $master]]
puts "[$chosen getName] swapped from $master to [dict get $twins $master]"
write_db $::env(BAD_ODB)
