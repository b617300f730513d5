foreach name {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_CLOCK_SDC HANDOFF_CORNER HANDOFF_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff Liberty: FAIL, $name is not set"
    exit 2
  }
}
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
# Output loads of the clock-to-output tables, in pF.
set loads {0.001 0.010 0.030 0.100 0.300}

# LOAD
# One corner a session, because with two corners loaded the clock latency of one leaks into the
# other's view. Only the clocks and the derates of the written SDC are kept. The port budgets and
# the driving cells are left out, because each arc counts from an ideal edge at the pin, and
# scan_en and test_mode are left free, so that the view holds the paths of both modes.
if {[catch {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
  set file [open $::env(HANDOFF_CLOCK_SDC)]
  set kept 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(create_clock|set_propagated_clock|set_timing_derate) } $line]} {
      if {[string match "*-waveform*" $line]} {
        error "a clock has its own waveform, which the clock tree arcs below do not allow for"
      }
      eval $line
      incr kept
    }
  }
  close $file
  read_spef $spef
} message]} {
  puts "handoff Liberty: FAIL, cannot load the $corner corner: $message"
  exit 2
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] != 2 || $kept < 6} {
  puts "handoff Liberty: FAIL, $::env(HANDOFF_CLOCK_SDC) gives clocks $clocks and $kept clock and derate lines"
  exit 2
}
set clock_ports {}
foreach clock $clocks {
  set period($clock) [get_property [get_clocks $clock] period]
  set source [get_name [get_property [get_clocks $clock] sources]]
  set clock_of($source) $clock
  lappend clock_ports $source
}
set block [ord::get_db_block]

# Signal ports only. The supply ports are pins of the netlist too.
set signal_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[[$block findBTerm [get_name $port]] getSigType] eq "SIGNAL"} {
    lappend signal_ports $port
  }
}
set data_inputs {}
set outputs {}
foreach port $signal_ports {
  set name [get_name $port]
  if {[get_property $port direction] eq "output"} {
    lappend outputs $port
  } elseif {$name ni $clock_ports} {
    lappend data_inputs $port
  }
}

# The worst slack of the paths that find_timing_paths returns, one for each path group.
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

set constraints {}
set arcs {}

# INPUT CONSTRAINTS
# With the input at time 0 against clock C, setup is the period less the setup slack and hold is
# the negative hold slack. Recovery and removal at asynchronous pins count as setup and hold.
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set name [get_name $port]
    foreach edge {rise fall} {
      set setup [worst_slack [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max]]
      set hold [worst_slack [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min]]
      if {$setup ne ""} {
        dict set constraints $name $clock setup $edge [expr {$period($clock) - $setup}]
      }
      if {$hold ne ""} {
        dict set constraints $name $clock hold $edge [expr {-$hold}]
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
}

# CLOCK TO OUTPUT
# The latest and the earliest arrival at each output, for the max and the min view. The SPEF is
# read again after each set_load, because OpenSTA times a load set after the parasitics wrongly
# until they are read again.
foreach load $loads {
  set_load $load $outputs
  read_spef $spef
  foreach clock $clocks {
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
      set name [get_name $port]
      foreach edge {rise fall} {
        set late [worst_slack [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max]]
        set early [worst_slack [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay min]]
        if {$late eq "" || $early eq ""} {
          continue
        }
        dict set arcs $name $clock 1
        lappend table($name,$clock,late,$edge,delay) [expr {$period($clock) - $late}]
        lappend table($name,$clock,late,$edge,slew) [get_property $port slew_max_$edge]
        lappend table($name,$clock,early,$edge,delay) $early
        lappend table($name,$clock,early,$edge,slew) [get_property $port slew_min_$edge]
      }
    }
    unset_output_delay -clock $clock $outputs
  }
}

# CLOCK TREE
# Earliest and latest arrival of each edge at the registers and macros of the clock, counted
# from that edge at the pin. The clocks have the default waveform, so the fall comes at half the
# period.
foreach clock $clocks {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach edge {rise fall} offset [list 0 [expr {$period($clock) / 2}]] {
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [expr {[get_property $pin arrival_min_$edge] - $offset}]
      lappend late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    }
    dict set tree $clock min $edge [tcl::mathfunc::min {*}$early]
    dict set tree $clock max $edge [tcl::mathfunc::max {*}$late]
  }
}

if {[dict size $constraints] == 0 || [dict size $arcs] == 0} {
  puts "handoff Liberty: FAIL, no input constraint or no clock-to-output was found"
  exit 1
}
foreach key [array names table] {
  if {[llength $table($key)] != [llength $loads]} {
    puts "handoff Liberty: FAIL, $key has [llength $table($key)] values for [llength $loads] loads"
    exit 1
  }
}

# PIN CAPACITANCE
# The whole port net as the chip's driver sees it, wire included.
proc port_capacitance {name} {
  set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  if {[llength $net] != 1} {
    return -code error "no net at port $name"
  }
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
}

# LIBERTY
# Two views of the corner, which differ only in their clock-to-output arcs. A Liberty arc holds
# one delay, and OpenSTA keeps one arc of a kind between two pins, so the latest paths go to
# the view for max analysis and the earliest to the view for min analysis.
proc format_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc emit {text} {
  lappend ::lines $text
}

regexp {^([a-z]+)_([0-9p]+)V_(m?[0-9]+)C$} $corner -> process voltage temperature
set voltage [string map {p .} $voltage]
set temperature [string map {m -} $temperature]
set units [$block getDefUnits]
set die [$block getDieArea]
set area [expr {[$die dx] * double([$die dy]) / $units / $units}]

set buses {}
foreach port $signal_ports {
  if {[regexp {^(.+)\[([0-9]+)\]$} [get_name $port] -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
foreach entry [lsort -dictionary -index 0 [lmap port $signal_ports {list [get_name $port] $port}]] {
  lassign $entry name port
  set capacitance($name) [port_capacitance $name]
}

proc emit_pin {port indent side} {
  global constraints arcs table tree clock_of loads capacitance
  set name [get_name $port]
  set direction [get_property $port direction]
  emit "${indent}pin (\"$name\") {"
  emit "${indent}  direction : $direction;"
  if {$direction eq "input"} {
    emit "${indent}  capacitance : [format %.5f $capacitance($name)];"
  }
  if {[info exists clock_of($name)]} {
    set clock $clock_of($name)
    emit "${indent}  clock : true;"
    foreach tree_side {min max} {
      emit "${indent}  timing () {"
      emit "${indent}    timing_type : ${tree_side}_clock_tree_path;"
      emit "${indent}    timing_sense : positive_unate;"
      foreach edge {rise fall} {
        emit "${indent}    cell_$edge (scalar) { values (\"[format %.5f [dict get $tree $clock $tree_side $edge]]\"); }"
      }
      emit "${indent}  }"
    }
  }
  if {[dict exists $constraints $name]} {
    dict for {clock checks} [dict get $constraints $name] {
      dict for {check edges} $checks {
        emit "${indent}  timing () {"
        emit "${indent}    related_pin : \"$clock\";"
        emit "${indent}    timing_type : ${check}_rising;"
        foreach {edge value} $edges {
          emit "${indent}    ${edge}_constraint (scalar) { values (\"[format %.5f $value]\"); }"
        }
        emit "${indent}  }"
      }
    }
  }
  if {[dict exists $arcs $name]} {
    emit "${indent}  max_capacitance : [lindex $loads end];"
    foreach clock [dict keys [dict get $arcs $name]] {
      emit "${indent}  timing () {"
      emit "${indent}    related_pin : \"$clock\";"
      emit "${indent}    timing_type : rising_edge;"
      foreach edge {rise fall} {
        emit "${indent}    cell_$edge (output_load) { values (\"[format_list $table($name,$clock,$side,$edge,delay)]\"); }"
        emit "${indent}    ${edge}_transition (output_load) { values (\"[format_list $table($name,$clock,$side,$edge,slew)]\"); }"
      }
      emit "${indent}  }"
    }
  }
  emit "${indent}}"
}

foreach analysis {max min} side {late early} {
  set lines {}
  emit "library (btx_${corner}_$analysis) {"
  emit "  delay_model : table_lookup;"
  emit "  time_unit : \"1ns\";"
  emit "  voltage_unit : \"1V\";"
  emit "  current_unit : \"1uA\";"
  emit "  pulling_resistance_unit : \"1kohm\";"
  emit "  leakage_power_unit : \"1pW\";"
  emit "  capacitive_load_unit (1, pf);"
  emit "  input_threshold_pct_rise : 50;"
  emit "  input_threshold_pct_fall : 50;"
  emit "  output_threshold_pct_rise : 50;"
  emit "  output_threshold_pct_fall : 50;"
  emit "  slew_lower_threshold_pct_rise : 20;"
  emit "  slew_lower_threshold_pct_fall : 20;"
  emit "  slew_upper_threshold_pct_rise : 80;"
  emit "  slew_upper_threshold_pct_fall : 80;"
  emit "  slew_derate_from_library : 1;"
  emit "  nom_process : 1;"
  emit "  nom_voltage : $voltage;"
  emit "  nom_temperature : $temperature;"
  emit "  voltage_map (VDD, $voltage);"
  emit "  voltage_map (VSS, 0);"
  emit "  lu_table_template (output_load) {"
  emit "    variable_1 : total_output_net_capacitance;"
  emit "    index_1 (\"[format_list $loads]\");"
  emit "  }"
  dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    emit "  type (${bus}_bus) {"
    emit "    base_type : array;"
    emit "    data_type : bit;"
    emit "    bit_width : [expr {$high - $low + 1}];"
    emit "    bit_from : $high;"
    emit "    bit_to : $low;"
    emit "  }"
  }
  emit "  cell (btx) {"
  emit "    area : [format %.3f $area];"
  emit "    is_macro_cell : true;"
  emit "    dont_touch : true;"
  emit "    dont_use : true;"
  emit "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }"
  emit "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"
  dict for {bus bits} $buses {
    set direction [get_property [get_ports "$bus\[[lindex $bits 0]\]"] direction]
    emit "    bus (\"$bus\") {"
    emit "      bus_type : ${bus}_bus;"
    emit "      direction : $direction;"
    foreach bit [lsort -integer -decreasing $bits] {
      emit_pin [get_ports "$bus\[$bit\]"] "      " $side
    }
    emit "    }"
  }
  foreach entry [lsort -dictionary -index 0 [lmap port $signal_ports {list [get_name $port] $port}]] {
    lassign $entry name port
    if {![regexp {\[[0-9]+\]$} $name]} {
      emit_pin $port "    " $side
    }
  }
  emit "  }"
  emit "}"

  set path "$::env(HANDOFF_LIBERTY)_$analysis.lib"
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}
puts "handoff Liberty: $corner corner written to $::env(HANDOFF_LIBERTY)_max.lib and _min.lib,\
  [dict size $constraints] inputs and [dict size $arcs] outputs with arcs"
