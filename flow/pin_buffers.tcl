# INPUT PIN BUFFERS
# Every signal input drives one sg13g2_buf_4 beside its pin, and that buffer drives the wire to the
# loads, so the chip sees the buffer's input and a short stub at each pin, at most 20 fF in the
# slow and the fast view. Left to the placer, port buffers follow their loads: in release 1.1 the
# tref_time buffers sat about 1.5 mm inside the west edge, and the chip drove that wire (0.16 to
# 0.36 pF). The flow's buffer_ports therefore buffers outputs only, and before global placement
# each input gets its buffer on the free legal site nearest its pin, held FIRM so that the placer
# and the legalizer work around it. sg13g2_buf_4 has twice the drive of the sg13g2_buf_2 that the
# SDC assumes for the chip; repair_design buffers the wire from it to the loads. The buffer and
# the port's net are dont_touch, so that timing repair neither removes nor resizes the buffer and
# puts its hold buffers after it (with the port's net free, hold repair on sym_data tried to buffer
# that net, whose one load is the untouchable buffer, and stopped with RSZ-3009). Clock ports stay
# bare: each drives the trunk's first sg13g2_buf_16, and a stage in front would add to the
# insertion delay.
# Scan inputs drive nothing until the chains are stitched, and their buffers wait for the chains
# (after global placement the legalizer put scan_in[4]'s buffer 31.7 um from its pin, run r20).
# Unread inputs stay bare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_master [[ord::get_db] findMaster sg13g2_buf_4]
set width [$pin_master getWidth]
set height [$pin_master getHeight]
set search [expr {12 * $dbu}]

set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc btx_pin_site {target_x target_y} {
  upvar block block width width height height search search occupied occupied
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $target_y + $search || [$box yMax] < $target_y - $search} continue
    set site [$row getSpacing]
    set first [expr {max([$box xMin], $target_x - $search)}]
    set first [expr {[$box xMin] + (($first - [$box xMin]) / $site) * $site}]
    set last [expr {min([$box xMax] - $width, $target_x + $search)}]
    for {set x $first} {$x <= $last} {incr x $site} {
      set y [$box yMin]
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      set free 1
      foreach other $occupied {
        lassign $other x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set free 0
          break
        }
      }
      if {$free} { set best [list $distance $x $y [$row getOrient]] }
    }
  }
  return $best
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
if {[llength $clock_ports] != 2} { error "pin_buffers: expected two clock ports, found [join $clock_ports {, }]" }

# global_connect leaves dont_touch cells alone, so the buffers get their supplies here.
set supply_vdd [$block findNet VDD]
set supply_vss [$block findNet VSS]
if {$supply_vdd eq "NULL" || $supply_vss eq "NULL"} { error "pin_buffers: no VDD or VSS net" }

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms] && ![string match {scan_in\[*\]} [$bterm getName]]} continue

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set target_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set target_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set site [btx_pin_site $target_x $target_y]
  if {$site eq ""} { error "pin_buffers: no free site within [expr {$search / $dbu}] um of [$bterm getName]" }
  lassign $site distance x y orient

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $pin_master pin_buffer_$name]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  [$buffer findITerm VDD] connect $supply_vdd
  [$buffer findITerm VSS] connect $supply_vss
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  incr buffered
}
if {!$buffered} { error "pin_buffers: no input pin was buffered" }
puts "pin_buffers: $buffered input pins buffered at their pins"
