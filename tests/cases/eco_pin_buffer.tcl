# A stand-in for the ECO stage: a buffer on the most heavily loaded data input, in place of a
# fill cell next to the port, with both nets' wires destroyed. The check must pass on it and
# name those two nets.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set port ""
set most 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set loads [llength [[$bterm getNet] getITerms]]
  if {$loads > $most} {
    set port $bterm
    set most $loads
  }
}
if {$port eq ""} {
  puts "no data input"
  exit 1
}
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# FILL CELL NEAREST THE PORT
set fill ""
set nearest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_fill_8"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$fill eq "" || $distance < $nearest} {
    set fill $inst
    set nearest $distance
  }
}
lassign [$fill getLocation] x y
set orient [$fill getOrient]
odb::dbInst_destroy $fill

# BUFFER AND ITS NET
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] pin_buffer_0]
$buffer setLocation $x $y
$buffer setOrient $orient
$buffer setPlacementStatus PLACED
set loads_net [odb::dbNet_create $block pin_buffer_0_net]
# The flow holds each input's net and pin buffer dont_touch.
$port_net setDoNotTouch 0
foreach iterm [$port_net getITerms] {
  [$iterm getInst] setDoNotTouch 0
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $loads_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $loads_net
[$buffer findITerm VDD] connect [$block findNet VDD]
[$buffer findITerm VSS] connect [$block findNet VSS]

if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}
puts "pin_buffer_0 on [$port getName] drives $most loads from $x $y"
write_db $::env(ECO_ODB)
