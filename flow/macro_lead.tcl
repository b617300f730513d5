# SRAM CLOCK LEAD
# flow/clock_balance.tcl sets the SRAM clock pins macro_lead ahead of the free registers on
# placement and global-route estimates, and routing can undo it (run r23 lost 0.13 ns on symbol
# bank 3, whose read became the worst setup path). Each pin is measured again on the extracted
# wires, and a late pin gives up delay cells of its own chain (lead_cells), which the mend block of
# flow/detail_route_post.tcl removes. An early pin only eases the read and is left as it is.
source /opt/signoff/sdc.tcl
source flow/clock_gate_of.tcl

# Margins of flow/clock_balance.tcl
set macro_lead 0.2e-9
set lead_step 0.1e-9
set lead_margin 0.08e-9

set macros [::clock_arrival::macros]
set diode_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} { lappend diode_cells [$master getName] }
  }
}
set latencies [::clock_arrival::latencies]
set lead_cells {}
set lead_cell_names {}
set lead_lines {}
foreach clock {clk_sample clk_fabric} {
  if {![dict exists $latencies $clock]} continue
  set free {}
  set macro_pins {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[get_property [$pin instance] ref_name] in $macros} {
      lappend macro_pins $pin
    } elseif {[btx_gate_of $pin] eq ""} {
      lappend free [dict get $corners slow]
    }
  }
  if {![llength $macro_pins]} continue
  if {![llength $free]} { error "macro_lead: $clock reaches no free register" }
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set target [expr {$free_mean - $macro_lead}]
  lappend lead_lines [format "%s free registers %d, mean %.3f ns, SRAM target %.3f ns" \
    $clock [llength $free] [expr {$free_mean * 1e9}] [expr {$target * 1e9}]]

  foreach pin $macro_pins {
    # Delay chain, nearest cell first. Antenna diodes on a chain net are no loads of the chain.
    set chain {}
    set chain_inputs {}
    set net [$pin net]
    while {1} {
      set driver ""
      set loads 0
      set pins [$net pin_iterator]
      while {[$pins has_next]} {
        set candidate [$pins next]
        if {[$candidate is_driver]} {
          set driver $candidate
        } elseif {[$candidate is_top_level_port]} {
          incr loads
        } elseif {[$candidate is_load] && [get_property [$candidate instance] ref_name] ni $diode_cells} {
          incr loads
        }
      }
      $pins finish
      if {$driver eq "" || [$driver is_top_level_port] || $loads != 1} break
      set inst [$driver instance]
      if {![regexp {(^|/)clkdelay_cell[0-9]*$} [get_full_name $inst]]} break
      set input [get_pins -of_objects $inst -filter "direction==input"]
      set times [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise 1]
      if {![dict exists $times $clock slow]} break
      lappend chain $inst
      lappend chain_inputs [dict get $times $clock slow]
      set net [$input net]
    }

    # Removing the k cells nearest the pin moves it to about the arrival at the input of the k-th.
    set arrival [dict get $latencies $clock $pin slow]
    set count 0
    set note ""
    if {$arrival > $target + $lead_step / 2} {
      set best [expr {abs($arrival - $target)}]
      for {set index 0} {$index < [llength $chain]} {incr index} {
        set offset [expr {abs([lindex $chain_inputs $index] - $target)}]
        if {$offset < $best} {
          set best $offset
          set count [expr {$index + 1}]
        }
      }
      set note ", late"
      if {$count == 0} { append note ", no delay cell to remove" }
    } elseif {$arrival < $target - $lead_margin} {
      set note ", early, left as it is"
    }
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      lappend lead_cells $inst
      lappend lead_cell_names [[sta::sta_to_db_inst $inst] getName]
    }
    set expected $arrival
    if {$count > 0} { set expected [lindex $chain_inputs [expr {$count - 1}]] }
    lappend lead_lines [format "%s arrival %.3f ns, target %.3f ns, %d of %d delay cells removed, about %.3f ns after%s" \
      [get_full_name $pin] [expr {$arrival * 1e9}] [expr {$target * 1e9}] $count [llength $chain] \
      [expr {$expected * 1e9}] $note]
  }
}

set handle [open $::env(REPORTS_DIR)/5_route_macro_lead.rpt w]
foreach line $lead_lines {
  puts "macro_lead: $line"
  puts $handle $line
}
close $handle
