# One corner and one mode a session, because with several corners loaded the clock latency of
# one corner leaks into the other.
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIBS CLOCK_CORNER CLOCK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock report: FAIL, $name is not set"
    exit 2
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set insertion_limit 2.7
set skew_limit 0.6
set dac_limit 0.3

# LOAD
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CLOCK_ODB)
  read_sdc $::env(CLOCK_SDC)
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
      set parasitics "global-route estimate"
    } else {
      estimate_parasitics -placement
      set parasitics "placement estimate"
    }
  }
} message]} {
  puts "clock report: FAIL, cannot load the design: $message"
  exit 2
}
if {[llength [get_clocks clk_sample]] != 1 || [llength [get_clocks clk_fabric]] != 1} {
  puts "clock report: FAIL, the SDC does not define both clocks"
  exit 2
}

# ARRIVALS
# Rising-edge arrivals of the late analysis at every edge-triggered sink, macros included.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return -code error "no clock arrival at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return $values
}

set misses 0
set lines [list "clock arrivals, $corner corner, $mode mode, $parasitics" \
  [format "%-12s %6s %9s %9s %9s %9s" clock sinks min_ns max_ns mean_ns skew_ns]]
foreach clock {clk_sample clk_fabric} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  if {[llength $pins] == 0} {
    puts "clock report: FAIL, $clock reaches no register"
    exit 1
  }
  if {[catch {arrivals $pins} values]} {
    puts "clock report: FAIL, $values"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set earliest($clock) [get_full_name [lindex $pins [lsearch -exact -real $values $low]]]
  set latest($clock) [get_full_name [lindex $pins [lsearch -exact -real $values $high]]]
  set mean($clock) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  set mark ""
  if {$corner eq "slow" && $high > $insertion_limit} {
    append mark " insertion over $insertion_limit"
    incr misses
  }
  if {$corner eq "slow" && $skew > $skew_limit} {
    append mark " skew over $skew_limit"
    incr misses
  }
  lappend lines [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f%s" $clock [llength $pins] $low $high $mean($clock) $skew $mark]
}

foreach clock {clk_sample clk_fabric} {
  lappend lines "$clock earliest $earliest($clock), latest $latest($clock)"
}

# DAC OUTPUT REGISTERS
set dac_ports [get_ports {dac_i[*] dac_q[*] dac_txen}]
set dac_pins {}
foreach port $dac_ports {
  set registers [get_fanin -to $port -startpoints_only -only_cells -flat]
  if {[llength $registers] != 1} {
    puts "clock report: FAIL, [get_full_name $port] comes from [llength $registers] start points, not one register"
    exit 1
  }
  set clock_pin [get_pins -of_objects $registers -filter "direction == input && is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    puts "clock report: FAIL, no clock pin on the register behind [get_full_name $port]"
    exit 1
  }
  lappend dac_pins $clock_pin
}
if {[catch {arrivals $dac_pins} values]} {
  puts "clock report: FAIL, $values"
  exit 1
}
set worst_offset 0.0
foreach value $values {
  set offset [expr {$value - $mean(clk_sample)}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
}
set mark ""
if {abs($worst_offset) > $dac_limit} {
  set mark " over $dac_limit"
  incr misses
}
lappend lines [format "DAC registers %d, arrival %.3f to %.3f ns, worst offset from the clk_sample mean %+.3f ns%s" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst_offset $mark]

# REPORT
set text [join $lines "\n"]
puts $text
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set out [open $::env(CLOCK_REPORT) w]
  puts $out $text
  close $out
}
if {$misses > 0} {
  puts "clock report: FAIL, $misses over the limit at the $corner corner in the $mode mode"
  exit 1
}
puts "clock report: PASS at the $corner corner in the $mode mode"
