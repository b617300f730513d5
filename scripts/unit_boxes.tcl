foreach name {UNIT_ODB UNIT_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "unit boxes: $name is not set"
    exit 2
  }
}
read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(UNIT_BOXES) w]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# DIE AND MACROS
set die [$block getDieArea]
puts $out "die - [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

# CELLS BY UNIT
# Fill, taps, decaps and antenna diodes belong to no unit. Clock and repair buffers are named by the
# flow, so they go under "clock" and "top".
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  } elseif {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
  } elseif {[regexp {^clk} $name]} {
    set unit clock
  } else {
    set unit top
  }
  puts $out "$unit $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  incr count
}
close $out
puts "unit boxes: $count instances written to $::env(UNIT_BOXES)"
