# One scan flop is moved right by one site. The ECO adds only buffers, so a flop is never new.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst getPlacementStatus] eq "PLACED"
      && [string match sg13g2_sdf* [$master getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "no placed scan flop"
  exit 1
}

set site [[$flop getMaster] getSite]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + [$site getWidth]}] $y
puts "[$flop getName] moved from $x $y by one site ([$site getWidth])"
write_db $::env(BAD_ODB)
