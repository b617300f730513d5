# Two bad databases from the routed design: tref_time[0]'s pin buffer moved 100 um into the core,
# and ahb_hwdata[0]'s pin buffer taken out, so that the port drives its loads directly.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_buffer {block port} {
  set iterms [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $iterms] != 1} { error "$port drives [llength $iterms] loads" }
  return [[lindex $iterms 0] getInst]
}

# MOVED
# The flow holds each pin buffer FIRM and dont_touch, so both are released first.
set buffer [pin_buffer $block {tref_time[0]}]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + 100 * $dbu}] $y
write_db $::env(MOVED_ODB)
$buffer setLocation $x $y
$buffer setPlacementStatus FIRM

# BYPASSED
set port_net [[$block findBTerm {ahb_hwdata[0]}] getNet]
set buffer [pin_buffer $block {ahb_hwdata[0]}]
set inner [[$buffer findITerm X] getNet]
$port_net setDoNotTouch 0
$buffer setDoNotTouch 0
foreach iterm [$inner getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbInst_destroy $buffer
write_db $::env(BYPASSED_ODB)
