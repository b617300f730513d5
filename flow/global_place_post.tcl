# RESET SYNCHRONIZERS
# The placer leaves each reset synchronizer at its reset pin on the west edge, while the fabric
# registers sit in the east. Two flops that far from the rest of their clock form a group of their
# own for the tree builder, which then clones the last trunk repeater beside them and taps them
# ahead of every tree level (run r08, 0.5 ns early). A synchronizer with no other register of its
# clock within 400 um is moved to the centre of those registers, before the chains are ordered,
# and detailed placement legalises it. The sample synchronizer has mixer registers beside it and
# stays, because moving it lengthens the test_mode path through its multiplexer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_rst_[a-z]+_sync)/} [$inst getName] -> owner]} { dict lappend synchronizers $owner $inst }
}
if {[dict size $synchronizers] != 2} { error "expected two reset synchronizers, found [dict size $synchronizers]" }
dict for {owner cells} $synchronizers {
  set clock_net ""
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} { set clock_net [[$inst findITerm CLK] getNet] }
  }
  if {$clock_net eq "NULL" || $clock_net eq "" || ![llength [$clock_net getBTerms]]} {
    error "$owner has no flop on a clock port"
  }

  set register_x 0.0
  set register_y 0.0
  set registers 0
  set nearest 1e12
  set flops {}
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} { lappend flops [$inst getLocation] }
  }
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] || [string match ${owner}/* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set register_x [expr {$register_x + $x}]
    set register_y [expr {$register_y + $y}]
    incr registers
    foreach flop $flops {
      set nearest [expr {min($nearest, abs($x - [lindex $flop 0]) + abs($y - [lindex $flop 1]))}]
    }
  }
  if {$nearest <= 400 * $dbu} continue

  set own_x 0.0
  set own_y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set own_x [expr {$own_x + $x}]
    set own_y [expr {$own_y + $y}]
  }
  set shift_x [expr {round($register_x / $registers - $own_x / [llength $cells])}]
  set shift_y [expr {round($register_y / $registers - $own_y / [llength $cells])}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  puts [format "global_place_post: %s, %.0f um from the nearest register on %s, moved by (%.0f, %.0f) um to the centre of %d" \
    $owner [expr {$nearest / double($dbu)}] [[lindex [$clock_net getBTerms] 0] getName] \
    [expr {$shift_x / double($dbu)}] [expr {$shift_y / double($dbu)}] $registers]
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# REGIONS
# Global placement has put the registers at the bank pins and the datapath under the bank block.
# The regions keep every cell outside their groups out of their boxes, so they are removed before
# clock, repair and hold buffers need room there. Legalization then moves cells by a few sites.
foreach name {bank_channel datapath} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} continue
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
  puts "global_place_post: $name region removed after global placement"
}
