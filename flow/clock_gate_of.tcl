proc btx_gate_of {pin} {
  set net [$pin net]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_driver]} { set driver $candidate }
    }
    $pins finish
    if {$driver eq "" || [$driver instance] eq "NULL" || [$driver is_top_level_port]} { return "" }
    set inst [$driver instance]
    set cell [get_property $inst ref_name]
    if {[string match sg13g2_slgcp_* $cell]} { return $inst }
    if {![regexp {^sg13g2_(buf|inv)_} $cell]} { return "" }
    set net [[lindex [get_pins -of_objects $inst -filter "direction==input"] 0] net]
  }
  return ""
}
