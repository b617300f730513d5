# One DAC output register is clocked straight from the clk_sample port, ahead of the tree.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set root [[$block findBTerm clk_sample] getNet]
set port [$block findBTerm {dac_i[0]}]
set net [$port getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    puts "no register behind dac_i\[0\]"
    exit 1
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} { break }
  set net [[$inst findITerm A] getNet]
}
set clock_pin [$inst findITerm CLK]
$clock_pin disconnect
$clock_pin connect $root
puts "[$inst getName] clocked from the clk_sample port"
write_db $::env(BAD_ODB)
