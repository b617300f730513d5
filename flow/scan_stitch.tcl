# Eight chains ordered by location: 0 to 6 on clk_sample and 7 on clk_fabric, so that no chain
# mixes domains and none needs a lockup latch. A synchronizer stage never ends a chain and is
# followed by its next stage, because its output may feed nothing but that stage.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc btx_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc btx_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc btx_clock_port {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [btx_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[btx_is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}

# The flops, ports and tie cells in the fan-in of a data pin, through four levels of logic at most.
proc btx_fan_in {net} {
  set found {}
  set frontier [list $net]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [btx_driver $net]
      if {$driver eq ""} {
        if {[llength [$net getBTerms]]} { lappend found port }
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [regexp {^sg13g2_tie} $master]} { lappend found $inst; continue }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set frontier $next
  }
  return $found
}

# The data loads of a net, leaving out scan inputs, or "" where a port takes it.
proc btx_data_loads {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
  }
  return $loads
}

# The one flop that a flop feeds and nothing else, on its D pin directly or through up to two
# gates that feed nothing else (a synchronizer's clear), or "".
proc btx_only_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set gates 0} {$gates <= 2} {incr gates} {
    set loads [btx_data_loads $net]
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[[$cell getMaster] isSequential]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $cell : ""}]
    }
    set net ""
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal]} { set net [$output getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# A flop whose data comes from the other domain, or only from ties and ports, may be the first
# stage of a synchronizer, and one that feeds a single flop may be an inner stage. Neither ends
# a chain, because its output may feed nothing but the next stage.
proc btx_may_end_chain {inst domain} {
  upvar domain_of domain_of
  if {[btx_only_successor $inst] ne ""} { return 0 }
  set own 0
  foreach source [btx_fan_in [[$inst findITerm D] getNet]] {
    if {$source eq "port" || ![dict exists $domain_of $source]} continue
    if {[dict get $domain_of $source] ne $domain} { return 0 }
    set own 1
  }
  return $own
}

# A flop that feeds a single flop is followed by that flop in its chain, so that its output
# still feeds one cell: synchronizer stages keep their structure.
proc btx_keep_stages_together {chain} {
  set members {}
  foreach inst $chain { dict set members $inst 1 }
  set ordered {}
  set placed {}
  foreach inst $chain {
    if {[dict exists $placed $inst]} continue
    while {$inst ne "" && ![dict exists $placed $inst]} {
      lappend ordered $inst
      dict set placed $inst 1
      set inst [btx_only_successor $inst]
      if {$inst ne "" && ![dict exists $members $inst]} break
    }
  }
  return $ordered
}

# FLOPS BY DOMAIN
set domain_of {}
set flops {clk_sample {} clk_fabric {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set port [btx_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
  dict lappend flops $port $inst
  dict set domain_of $inst $port
}

# ORDER BY LOCATION
# Each domain is cut into vertical strips of equal flop count, one for each chain. A chain runs
# north through the west half of its strip and back south through the east half, in bands of
# rows taken alternately east and west, so both of its ends lie at the south edge.
set band [expr {round(20.0 * $dbu)}]
proc btx_serpentine {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$direction eq "north" ? "-increasing" : "-decreasing"}]
  set sorted [lsort $order -integer -index 0 [lsort -increasing -integer -index 1 $keyed]]
  return [lmap entry $sorted { lindex $entry 2 }]
}

proc btx_by_x {insts} {
  set keyed [lmap inst $insts { list [lindex [$inst getLocation] 0] $inst }]
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

proc btx_chains {insts count band} {
  set sorted [btx_by_x $insts]
  set total [llength $sorted]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [btx_serpentine [lrange $strip 0 [expr {$half - 1}]] $band north] \
                           [btx_serpentine [lrange $strip $half end] $band south]]
  }
  return $chains
}

set chains [concat [btx_chains [dict get $flops clk_sample] 7 $band] [btx_chains [dict get $flops clk_fabric] 1 $band]]

# STITCH
proc btx_q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_q"] }
  return [$q getNet]
}

# The output's driver is a tie or the buffer that the flow put before the port; either way the
# last flop takes the tie's place.
proc btx_drive_output {bterm net} {
  set port_net [$bterm getNet]
  set driver [btx_driver $port_net]
  set inst [$driver getInst]
  if {[btx_is_repeater $inst]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $bterm disconnect
    $bterm connect $net
  }
  set left [$tie_net getITerms]
  if {[llength $left] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [[lindex $left 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}

# The net that a scan input drives, after the port buffer if the flow put one there.
proc btx_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [btx_is_repeater [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
  }
  return $net
}

for {set index 0} {$index < 8} {incr index} {
  set chain [btx_keep_stages_together [lindex $chains $index]]
  set domain [expr {$index < 7 ? "clk_sample" : "clk_fabric"}]
  set last [expr {[llength $chain] - 1}]
  # The flop moved to the end must not be the next stage of the flop before it.
  while {![btx_may_end_chain [lindex $chain $last] $domain]
         || ($last > 0 && [btx_only_successor [lindex $chain [expr {$last - 1}]]] eq [lindex $chain $last])} {
    incr last -1
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set previous [btx_input_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [btx_q_net $inst]
  }
  btx_drive_output [$block findBTerm "scan_out\[$index\]"] $previous
  puts "scan_stitch: chain $index on $domain, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# PORT BUFFERS
# buffer_ports ran before the chains existed, when most scan inputs drove nothing and the outputs
# were tied, so it left those ports bare. Each scan port that does not yet meet a lone buffer gets
# one beside its pin, and detailed placement legalises it. An input's buffer and port net are
# dont_touch, so that hold repair puts its delay cells after the buffer (run r17 had one between
# scan_in[0] and its buffer), and the buffer gets its supplies here, as global_connect leaves
# dont_touch cells alone.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc btx_buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [btx_is_repeater [[lindex $iterms 0] getInst]]} { return 0 }

  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner

  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  return 1
}

set buffered 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
    incr buffered [btx_buffer_port $bterm $port_buffer]
  }
}
puts "scan_stitch: $buffered scan ports buffered"
