# Metal2 takes most pin access, so it keeps the most room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# CLOCK TRUNK RULE
# Double width and spacing on the trunks and the two levels below each tap. The rule is set only
# now, after the timing repair that follows the tree, because repair on nets with a rule can stop
# with ODB-0445.
set block [ord::get_db_block]
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set clock_trunk [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clk_(sample|fabric)(_trunk[0-9]+(_regs)?)?$} $name]
      || [regexp {^clknet_[01]_[0-9_]*(_leaf_)?clk_(sample|fabric)_trunk[0-9]+(_regs)?$} $name]} {
    $net setNonDefaultRule $clock_trunk
    incr trunk_nets
  }
}
puts "global_route_pre: clock_trunk rule on $trunk_nets nets"

# SRAM ANTENNA DIODES
# The SRAMs' abstracts carry no antenna values, so the checker cannot see a long net on one of their
# inputs or a gate that their outputs drive. Each such pin gets its own sg13g2_antennanp beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc btx_add_diode {iterm x y} {
  upvar diode_master diode_master diodes diodes
  set diode [odb::dbInst_create [ord::get_db_block] $diode_master sram_diode_$diodes]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      btx_add_diode $iterm $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        btx_add_diode $load $x $y
      }
    }
  }
}
puts "global_route_pre: $diodes antenna diodes at the SRAMs"
detailed_placement
check_placement -verbose

# CLOCK TREE
# Repair after global routing keeps the slew and capacitance margins, and on the trunk nets it cloned
# trunk buffers, which gave the fabric reset synchronizer an early branch of its own (run r06). The
# tree's buffers and nets are kept as built until flow/global_route_post.tcl balances it again.
set ::btx_clock_cells {}
set ::btx_clock_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_(sample|fabric)_trunk_|clkbuf_|clkdelay_cell)} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend ::btx_clock_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        lappend ::btx_clock_nets [$iterm getNet]
      }
    }
  }
}
puts "global_route_pre: [llength $::btx_clock_cells] clock buffers kept from repair"

# SUPPLY CONNECTIONS
# Clock, repair and hold buffers from the earlier stages and the diodes get their supply pins here.
global_connect
