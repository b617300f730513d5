# INPUT PIN BUFFERS
# Every signal input drives one sg13g2_buf_4 beside its pin, and that buffer drives the wire to the
# loads, so the chip sees the buffer's input and a short stub at each pin, at most 20 fF in the
# slow and the fast view (plan, 128 MHz grade). Left to the placer, the flow's port buffers follow
# their loads: in release 1.1 the tref_time buffers sat about 1.5 mm inside the west edge, and the
# chip drove that wire (0.16 to 0.36 pF). The flow's buffer_ports therefore buffers outputs only,
# and this script, after global placement and scan stitching, puts one buffer at the core edge
# level with each input pin. sg13g2_buf_4 has twice the drive of the sg13g2_buf_2 that the SDC
# assumes for the chip. repair_design then buffers the wire from it to the loads. The buffer is
# dont_touch, so that timing repair neither removes nor resizes it and the pin load stays as
# placed. Clock ports stay bare: the clock port drives the trunk's first sg13g2_buf_16, whose delay
# an extra stage would only add to the insertion delay. A scan input already meets its buffer at
# the pin (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set buffered 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [btx_is_repeater [[lindex $iterms 0] getInst]]} {
    incr kept
    continue
  }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $pin_master pin_buffer_$name]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$pin_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$pin_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
if {!$buffered} { error "pin_buffers: no input pin was buffered" }
puts "pin_buffers: $buffered input pins buffered at their pins, $kept already met a lone buffer"
