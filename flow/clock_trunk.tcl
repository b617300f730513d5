# SINKS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer sg13g2_buf_16
set trunk_step_um 450.0

proc btx_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
  }
  return $loads
}

# Gated nets below a clock net, found through the gates' GCLK outputs.
proc btx_gated_nets {net} {
  set found {}
  foreach iterm [btx_clock_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
    }
  }
  return $found
}

proc btx_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# TRUNKS
# The tree builder starts from each trunk's tap net. With -clk_nets a net behind a clock gate gets
# no tree unless it is listed too, so the gated nets go on the list.
# Repeaters go on an L from the pin, first along the south edge and then north, one every
# trunk_step_um, with the last at the centre of the sinks. Its output is the tap net.
set clock_nets {}
foreach port {clk_sample clk_fabric} {
  set net [[$block findBTerm $port] getNet]
  set gated [btx_gated_nets $net]
  lassign [btx_centre [btx_clock_loads $net]] centre_x centre_y
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {[$pin_box xMax] + round(4.0 * $dbu)}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Corners of the trunk: east along the south edge, then north. A macro in the way of the east leg is
  # passed on its west side, 20 um out, before the trunk turns east again at the height of the centre.
  set corners [list [list $pin_x $pin_y]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $pin_y + 20 * $dbu && [$box xMin] > $pin_x && [$box xMin] < $centre_x} {
      set detour_x [expr {[$box xMin] - 20 * $dbu}]
      lappend corners [list $detour_x $pin_y] [list $detour_x $centre_y]
    }
  }
  lappend corners [list $centre_x [lindex $corners end 1]] [list $centre_x $centre_y]

  # Repeaters at the pin and then every trunk_step_um along the corners, the last at the centre.
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil($length / ($trunk_step_um * $dbu))))}]
  set points [list [lindex $corners 0]]
  for {set index 1} {$index <= $steps} {incr index} {
    set remaining [expr {$length * $index / $steps}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $leg + 1} {
        set fraction [expr {$leg > 0 ? $remaining / $leg : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set remaining [expr {$remaining - $leg}]
    }
  }

  # Each repeater goes in between the last one and the sinks, so the sinks' net is the tap.
  set sink [lindex [btx_clock_loads $net] 0]
  set stage 0
  foreach point $points {
    lassign $point x y
    insert_buffer -buffer_cell $trunk_buffer -net [[$sink getNet] getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${port}_trunk_$stage -net_name ${port}_trunk
    incr stage
  }
  set net [$sink getNet]
  puts [format "clock_trunk: %s %d repeaters to (%.0f, %.0f), tap net %s with %d loads, %d gated nets" \
    $port $stage [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [$net getName] \
    [llength [btx_clock_loads $net]] [llength $gated]]
  lappend clock_nets [$net getName]
  foreach gated_net $gated { lappend clock_nets [$gated_net getName] }
}

# TREE ARGUMENTS
# CTS_ARGS replaces the flow's own arguments, so the fanout limit and distances are repeated. The
# tree builder skips a net whose driver is one of its own buffers, so the tree is built in
# sg13g2_buf_8 and its top levels are resized after it. The builder's own rule is left off, because
# flow/global_route_pre.tcl gives the trunks theirs once timing is repaired. The builder's dummy
# loads are left out: in release 2.1 its 417 load cells drew 0.98 mW (run r24), and on run r26's
# placement the tree without them had 5 ps less skew and insertion.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -root_buf sg13g2_buf_8 -buf_list sg13g2_buf_8 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets " "]]
