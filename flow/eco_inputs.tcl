# Heavy input pins get a buffer at the pin on the routed database, which keeps every placed cell, tree and wire
# of the layout that it starts from. The port's net keeps the port and the buffer input, and the former loads move
# to a new net that the buffer drives.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed design's own extraction, scaled by corner as sign-off scales it, so that the loads found here are
# the ones that the hand-off views give.
set spef $::env(RESULTS_DIR)/6_0_routed.spef
source flow/corner_spef.tcl
set slow [sta::find_scene slow]

# The constraints' 10 fF external load on every input is taken off, so that each figure is the block's own
# pin and wire capacitance, as in the hand-off views.
set_load 0 [all_inputs]

# HEAVY INPUTS
# The bar is the hand-off view check's 20 fF. Clock ports are left alone, because their nets are the roots of
# the trees, and are only reported.
set bar 0.020
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_name [get_property $clock sources]]
}
proc port_load {name} {
  set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  return [expr {[$net capacitance $::slow max] * 1e12}]
}
set heavy {}
foreach port [lsort -dictionary [lmap port [all_inputs] {get_name $port}]] {
  set bterm [$block findBTerm $port]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set load [port_load $port]
  set load_before($port) $load
  if {$port in $clock_ports} {
    puts [format "eco_inputs: clock port %s %.4f pF left as it is" $port $load]
  } elseif {$load > $bar} {
    lappend heavy $port
  }
}
puts "eco_inputs: [llength $heavy] inputs over [format %.3f $bar] pF"
if {![llength $heavy]} {
  error "eco_inputs: no input is over the bar, so the database that this stage reads is not the routed one of release 1.0"
}

# PLACEMENT STATE
# Every placed cell is locked while the new cells are legalised, and gets its own status back afterwards.
set status_before {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set status_before [$inst getName] $status
  if {$status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}

# The routing step's layers and capacity figures (flow/fastroute.tcl, flow/global_route_pre.tcl). Without
# them the guides of a trial crossed Metal3 where the held wires left no track free.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# BUFFERS
# Each buffer is aimed at the core edge level with its pin. sg13g2_buf_4 has twice the drive of the sg13g2_buf_2
# that the constraints assume for the chip's driver, so the wire to the loads is driven at least as hard as in
# release 1.0, and its input adds 3.5 fF. The resizer may still size it and add repeaters below.
set core [$block getCoreArea]
set die [$block getDieArea]
set buffer_master [$db findMaster sg13g2_buf_4]
set buffer_width [$buffer_master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set new_insts {}
set changed_nets {}
set targets {}
foreach port $heavy {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set x [$core xMin]
  } elseif {[$box xMax] >= [$die xMax]} {
    set x [$core xMax]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [$core yMin]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [$core yMax]
  } else {
    error "eco_inputs: pin $port lies on no edge of the die"
  }
  set x [expr {max([$core xMin], min($x - $buffer_width / 2, [$core xMax] - $buffer_width))}]
  set y [expr {max([$core yMin], min($y - $row_height / 2, [$core yMax] - $row_height))}]
  lappend targets [list $x $y]

  set old_guides($port) {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend old_guides($port) [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                                 [$box yMax] [$guide isCongested]]
  }

  set base [string map {[ _ ] {}} $port]
  set inst [odb::dbInst_create $block $buffer_master pin_buffer_$base]
  set out [odb::dbNet_create $block ${base}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
  lappend changed_nets $net $out
  set pin_of([$inst getName]) $port
  set buffered($port) $out
}
global_connect

# FILL
# Fill cells give way only within 10 um and two rows of each buffer's aim, so that the rest of the layout keeps
# every cell, fill included. The gaps left after legalisation are filled again at the end.
set reach 10000
set fill_masters $::env(FILL_CELLS)
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  foreach target $targets {
    lassign $target x y
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $buffer_width + $reach &&
        [$box yMax] > $y - 2 * $row_height && [$box yMin] < $y + 3 * $row_height} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "eco_inputs: $removed_fill fill cells removed around the buffers"

# SIZING
# Only the new cells and the changed nets are free here. The resizer keeps slew and capacitance inside the
# flow's own margins (SLEW_MARGIN and CAP_MARGIN), which sized every other net of the layout.
estimate_parasitics -placement
set free {}
foreach object [concat $changed_nets $new_insts] {
  dict set free [$object getName] 1
}
set held {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {![dict exists $free [$object getName]] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}

# LEGALISATION
detailed_placement
check_placement -verbose
dict for {name status} $status_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $status_before [$inst getName]]} {
    lappend added $inst
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect

# Distance of each buffer from its pin, and any repeater that the resizer added.
set farthest 0
foreach inst $added {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[info exists pin_of($name)]} {
    set pin [[$block findBTerm $pin_of($name)] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) \
                       + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)) / 1000.0}]
    set farthest [expr {max($farthest, $distance)}]
    puts [format "eco_inputs: %-28s %-16s %7.1f um from %s" $name [[$inst getMaster] getName] $distance $pin_of($name)]
  } else {
    puts "eco_inputs: added [$inst getName] [[$inst getMaster] getName]"
  }
}
puts [format "eco_inputs: %d new cells, farthest buffer %.1f um from its pin" [llength $added] $farthest]

# ROUTING
# Only nets on the new cells' pins lose their wires. Every other net keeps the router's own wiring.
set rewired {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $rewired} {
      lappend rewired [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco_inputs: [llength $rewired] nets routed again"
global_route -end_incremental

# Each buffer's output net is routed in the guides of its port's net, whose wire has left that corridor
# free among the held wires, and in a block of gcells on every routing layer from the pin to one gcell
# past the buffer, which joins the buffer's pin to that corridor. With the new guides alone or added to
# the old ones, a trial left 82 shorts against held wires on Metal3.
set gcell 7200
set routing_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend routing_layers [[$db getTech] findLayer $name]
}
foreach port $heavy {
  set out $buffered($port)
  foreach guide [$out getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $old_guides($port) {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    odb::dbGuide_create $out $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
  }
  set pin [[$block findBTerm $port] getBBox]
  set buffer [[$block findInst pin_buffer_[string map {[ _ ] {}} $port]] getBBox]
  set x1 [expr {(min([$pin xMin], [$buffer xMin]) / $gcell) * $gcell}]
  set y1 [expr {(min([$pin yMin], [$buffer yMin]) / $gcell - 1) * $gcell}]
  set x2 [expr {(max([$pin xMax], [$buffer xMax]) / $gcell + 2) * $gcell}]
  set y2 [expr {(max([$pin yMax], [$buffer yMax]) / $gcell + 2) * $gcell}]
  foreach layer $routing_layers {
    odb::dbGuide_create $out $layer $layer [odb::new_Rect $x1 [expr {max(0, $y1)}] $x2 $y2] 0
  }
}

# The router runs in flow/eco_route.py, on a copy read from DEF with every other net held in place, and
# only the changed nets' new wires come back into this database. The guides of the changed nets go with
# the DEF in the router's text format.
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
write_def $::env(RESULTS_DIR)/6_0_eco_placed.def
set handle [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $handle [join $rewired "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/6_0_eco_placed.guide w]
foreach name $rewired {
  puts $handle $name
  puts $handle "("
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $handle ")"
}
close $handle
