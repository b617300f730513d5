# The fabric reset synchronizer is clocked from a copy of the last clk_fabric trunk repeater, as
# the tree builder made it in run r08.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set last ""
set last_stage -1
foreach inst [$block getInsts] {
  if {[regexp {^clk_fabric_trunk_([0-9])[0-9]*$} [$inst getName] -> stage] && $stage > $last_stage} {
    set last $inst
    set last_stage $stage
  }
}
if {$last eq ""} {
  puts "no clk_fabric trunk repeater"
  exit 1
}

set clone [odb::dbInst_create $block [$last getMaster] clone_1_[$last getName]]
set net [odb::dbNet_create $block clonenet_1]
$net setSigType CLOCK
[$clone findITerm A] connect [[$last findITerm A] getNet]
[$clone findITerm X] connect $net
$clone setLocation 24000 42000
$clone setPlacementStatus PLACED
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_rst_fabric_sync/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    incr moved
  }
}
puts "[$clone getName] clocks $moved synchronizer flops"
write_db $::env(BAD_ODB)
