# TREE TOP
# The tree is built in sg13g2_buf_8 (see flow/clock_trunk.tcl). Its top levels, which carry the
# long branches, become sg13g2_buf_16. A second pass after global routing finds them resized.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set resized 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level] && $level <= 3 && [$inst getMaster] ne $strong} {
    $inst swapMaster $strong
    incr resized
  }
}
puts "clock_balance: $resized upper tree buffers to sg13g2_buf_16"
if {![info exists balance_parasitics]} { set balance_parasitics -placement }
estimate_parasitics $balance_parasitics

# GATED BRANCHES AND MACROS
# The tree builder taps clock gates early for their own subtree, and overshoots on some, and it
# clocks the SRAMs on a tree of their own about 0.9 ns ahead of the registers. A branch whose
# registers arrive more than balance_margin before the mean of the free registers gets
# sg13g2_buf_2 repeaters in front of its gate, about one for each balance_step of its lead. After
# global routing a new net has no parasitics until it is routed, so that pass is the only one.
# An SRAM is balanced to macro_lead before that mean. Its read takes 6.4 ns from the clock pin
# at the slow corner, and at 7.8125 ns a pin balanced to the mean left the read into the capture
# registers 0.04 ns (run r17's routed design timed at 128 MHz: 2.642 ns at the 512x32 clock pin
# against a mean of 2.357 ns). The lead moves that time to the read; the SRAM's inputs have
# about 5 ns to spare, and an early pin only eases their hold. With the registers spread over
# 0.5 ns, 0.2 ns keeps the domain's skew, macros counted, inside its 0.6 ns.
source /opt/signoff/sdc.tcl
set balance_margin 0.08e-9
set balance_step 0.1e-9
set macro_lead 0.2e-9
if {![info exists balance_passes]} { set balance_passes 8 }
set delay_cell sg13g2_buf_2

source flow/clock_gate_of.tcl

set macros [::clock_arrival::macros]
set gate_of {}
set gates {}
set macro_pins {}
set latencies [::clock_arrival::latencies]
foreach clock {clk_sample clk_fabric} {
  if {![dict exists $latencies $clock]} continue
  dict for {pin corners} [dict get $latencies $clock] {
    if {[get_property [$pin instance] ref_name] in $macros} {
      dict set macro_pins [get_full_name $pin] $pin
      dict set gate_of [get_full_name $pin] [get_full_name $pin]
      continue
    }
    set gate [btx_gate_of $pin]
    if {$gate ne ""} {
      dict set gates [get_full_name $gate] $gate
      set gate [get_full_name $gate]
    }
    dict set gate_of [get_full_name $pin] $gate
  }
}

for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set latencies [::clock_arrival::latencies]
  set early_gates {}
  foreach clock {clk_sample clk_fabric} {
    set free {}
    set branches {}
    dict for {pin corners} [dict get $latencies $clock] {
      set time [dict get $corners slow]
      set gate [dict get $gate_of [get_full_name $pin]]
      if {$gate eq ""} { lappend free $time } else { dict lappend branches $gate $time }
    }
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    dict for {gate times} $branches {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set target $free_mean
      if {[dict exists $macro_pins $gate]} { set target [expr {$free_mean - $macro_lead}] }
      if {$mean < $target - $balance_margin} {
        dict set early_gates $gate [expr {max(1, round(($target - $mean) / $balance_step))}]
        puts [format "clock_balance: pass %d %s %s %.3f ns against %.3f" $pass $clock $gate \
          [expr {$mean * 1e9}] [expr {$target * 1e9}]]
      }
    }
  }
  if {![dict size $early_gates]} break
  dict for {gate count} $early_gates {
    if {[dict exists $macro_pins $gate]} {
      set clock_pin [dict get $macro_pins $gate]
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
    } else {
      set inst [dict get $gates $gate]
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin }
      }
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay_cell -net_name clkdelay_net
    }
  }
  if {$pass + 1 < $balance_passes} { estimate_parasitics $balance_parasitics }
}
