foreach name {CHECK_CLOCK_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff ports: FAIL, $name is not set"
    exit 2
  }
}
set model [expr {[info exists ::env(CHECK_LIBERTY_MAX)] && $::env(CHECK_LIBERTY_MAX) ne ""}]

# The clocks, derates and port loads of the written functional SDC
proc apply_clock_lines {} {
  set file [open $::env(CHECK_CLOCK_SDC)]
  set kept 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(create_clock|set_propagated_clock|set_timing_derate|set_load) } $line]} {
      eval $line
      incr kept
    }
  }
  close $file
  if {$kept < 6} {
    return -code error "$::env(CHECK_CLOCK_SDC) gives only $kept clock, derate and load lines"
  }
}

# LOAD
# Either the routed block with its parasitics, or its two Liberty views alone in a wrapper that
# connects every port straight through, as the chip will see them.
if {[catch {
  if {$model} {
    foreach name {CHECK_LIBERTY_MIN CHECK_NETLIST CHECK_WORK} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
      }
    }
    read_liberty -max $::env(CHECK_LIBERTY_MAX)
    read_liberty -min $::env(CHECK_LIBERTY_MIN)
    set netlist [open $::env(CHECK_NETLIST)]
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0 && ![regexp {^\s*wire } $line]} {
      if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\])?\s*(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range $name;"
        lappend connections ".$name\($name\)"
      }
    }
    close $netlist
    set wrapper "$::env(CHECK_WORK)/btx_wrapper.v"
    set file [open $wrapper w]
    puts $file "module btx_wrapper ([join [lmap entry $connections {regsub {^\.(\w+).*} $entry {\1}}] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  btx u_btx ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design btx_wrapper
    apply_clock_lines
    # The view's arcs already hold the block's derates, so the chip must not derate them again.
    set_timing_derate -cell_delay -early 1.0 [get_cells u_btx]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_btx]
  } else {
    foreach name {CHECK_ODB CHECK_LIBS CHECK_SPEF} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
      }
    }
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    read_db $::env(CHECK_ODB)
    apply_clock_lines
    read_spef $::env(CHECK_SPEF)
  }
} message]} {
  puts "handoff ports: FAIL, cannot load the design: $message"
  exit 2
}

# PIN SHAPES
# One line for the outline and one for each shape of each pin, in microns.
if {!$model && [info exists ::env(CHECK_PIN_SHAPES)] && $::env(CHECK_PIN_SHAPES) ne ""} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set shapes [open $::env(CHECK_PIN_SHAPES) w]
  puts $shapes [join [list outline btx "" "" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]] "\t"]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $shapes [join [list pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]] "\t"]
      }
    }
  }
  close $shapes
}

# PORTS
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  lappend clock_ports [get_name [get_property $clock sources]]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_property $port direction] eq "input" && [get_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  }
}
if {[llength $clocks] != 2 || [llength $data_inputs] == 0 || [llength $outputs] == 0} {
  puts "handoff ports: FAIL, found clocks {$clocks}, [llength $data_inputs] inputs and [llength $outputs] outputs"
  exit 2
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLACKS
# Every port is timed against each clock in turn, at an input or output delay of 0.
set report [open $::env(CHECK_REPORT) w]
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach side {max min} check {setup hold} {
      set slack [worst_slack [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side]]
      if {$slack ne ""} {
        puts $report [join [list input [get_name $port] $clock $check $slack] "\t"]
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs

  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach side {max min} check {setup hold} {
      set slack [worst_slack [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side]]
      if {$slack ne ""} {
        puts $report [join [list output [get_name $port] $clock $check $slack] "\t"]
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}
foreach port [concat $data_inputs $outputs] {
  puts $report [join [list port [get_name $port] [get_property $port direction] "" ""] "\t"]
}
close $report
puts "handoff ports: [expr {$model ? "view" : "block"}] slacks written to $::env(CHECK_REPORT)"
