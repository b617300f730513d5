# A few free registers hang on a copy of the last trunk buffer that the tree builder adds beside
# the tap (the fabric reset synchronizer by its pin). They miss the tree's levels and
# arrive about 0.5 ns before the mean, which alone breaks the skew limit. Each group of them on one
# net gets sg13g2_buf_2 repeaters in front of its clock pins, one for each early_step of its lead.
# With early_apply at 0 the groups are only listed in early_groups.
source /opt/signoff/sdc.tcl
source flow/clock_gate_of.tcl
if {![info exists early_apply]} { set early_apply 1 }
set early_margin 0.25e-9
set early_step 0.1e-9
set early_cell sg13g2_buf_2

set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies]
set early_groups {}
foreach clock {clk_sample clk_fabric} {
  if {![dict exists $latencies $clock]} continue
  set free {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[get_property [$pin instance] ref_name] in $macros || [btx_gate_of $pin] ne ""} continue
    lappend free [list $pin [dict get $corners slow]]
  }
  set target [expr {[tcl::mathop::+ {*}[lmap entry $free { lindex $entry 1 }]] / [llength $free]}]
  foreach entry $free {
    lassign $entry pin time
    set lead [expr {$target - $time}]
    if {$lead <= $early_margin} continue
    set net [get_full_name [$pin net]]
    dict set early_groups $net clock $clock
    dict lappend early_groups $net pins $pin
    if {![dict exists $early_groups $net lead] || [dict get $early_groups $net lead] < $lead} {
      dict set early_groups $net lead $lead
    }
  }
}

dict for {net group} $early_groups {
  set pins [dict get $group pins]
  set count [expr {max(1, round([dict get $group lead] / $early_step))}]
  puts [format "clock_early: %s %d early registers on %s, lead %.3f ns, %d repeaters" [dict get $group clock] \
    [llength $pins] $net [expr {[dict get $group lead] * 1e9}] $count]
  if {!$early_apply} continue
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $early_cell -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay_cell -net_name clkdelay_net
  }
}
