foreach name {POWER_SIGNOFF POWER_LIBERTY POWER_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power breakdown: FAIL, $name is not set"
    exit 2
  }
}
set signoff $::env(POWER_SIGNOFF)
set work $::env(POWER_WORK)

# LOAD
# The inputs of sign-off's own power session: the typical Liberty, the macro views that sign-off
# wrote for it, the layout, the typical parasitics, the port loads and the workload's activity.
set libraries [concat [list $::env(POWER_LIBERTY)] [lsort [glob -nocomplain $signoff/power/macro*.lib]]]
set spef $signoff/parasitics/typ_1p20V_25C.spef
foreach file [concat $libraries [list $signoff/layout/final.odb $spef $signoff/power/ports.sdc $signoff/activity/activity.tcl]] {
  if {![file readable $file]} {
    puts "power breakdown: FAIL, cannot read $file"
    exit 2
  }
}
if {[llength $libraries] < 2} {
  puts "power breakdown: FAIL, no macro Liberty in $signoff/power"
  exit 2
}

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $signoff/layout/final.odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $signoff/power/ports.sdc
  namespace eval ::so {}
  source $signoff/activity/activity.tcl
} message]} {
  puts "power breakdown: FAIL, cannot load the design: $message"
  exit 2
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]

proc plain {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc power_of {inst} {
  return [lrange [sta::instance_power $inst $::scene] 0 2]
}

# CELL CLASSES
# The timer counts the macros among the registers, so they are taken out.
foreach db_inst [$block getInsts] {
  if {[[$db_inst getMaster] isBlock]} {
    set is_macro([string map {\\ {}} [$db_inst getName]]) 1
  }
}
set registers {}
foreach inst [all_registers -cells] {
  if {[info exists is_macro([plain $inst])]} continue
  lappend registers $inst
  set is_register([plain $inst]) 1
}

# POWER AS SIGNED OFF
set table [open $work/power.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
set instances [sta::network_leaf_instances]
foreach inst $instances {
  set name [plain $inst]
  set sta_inst($name) $inst
  set class cell
  if {[info exists is_macro($name)]} {
    set class macro
  } elseif {[info exists is_register($name)]} {
    set class register
  }
  puts $table [join [list $name [get_property $inst ref_name] $class {*}[power_of $inst]] \t]
}
close $table

# CONNECTIONS
set table [open $work/pins.tsv w]
puts $table "instance\tpin\tdirection\tnet"
foreach inst $instances {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    puts $table [join [list [plain $inst] [get_property $pin lib_pin_name] [get_property $pin direction] [plain [$pin net]]] \t]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK} || [$bterm getNet] eq "NULL"} continue
  set direction [string map {INPUT input OUTPUT output INOUT bidirect} [$bterm getIoType]]
  puts $table [join [list PORT [$bterm getName] $direction [string map {\\ {}} [[$bterm getNet] getName]]] \t]
}
close $table

# CLOCK NETWORK
# Traced from each clock port through buffers, inverters, delay cells and clock gates (from CLK to
# GCLK) to the registers and macros. A cell with no output net is a load cell of the tree.
proc is_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# Antenna diodes on clock nets have no output and are no part of the tree.
proc is_diode {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { return 0 }
  }
  return 1
}

set clock_cells {}
foreach clock {clk_sample clk_fabric} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "power breakdown: FAIL, no clock port $clock"
    exit 1
  }
  set front [list [list [$bterm getNet] PORT 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net parent level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set db_inst [$iterm getInst]
        set master [$db_inst getMaster]
        set name [string map {\\ {}} [$db_inst getName]]
        if {[$master isBlock] || ([$master isSequential] && ![is_gate $master]) || [is_diode $master]} {
          continue
        }
        if {[is_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[info exists clock_of($name)]} continue
        set clock_of($name) $clock
        set parent_of($name) $parent
        set level_of($name) [expr {$level + 1}]
        set input_of($name) [[$iterm getMTerm] getName]
        set db_of($name) $db_inst
        lappend clock_cells $name
        set load_cell($name) 1
        foreach output [$db_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $name [expr {$level + 1}]]
            set db_output_of($name) [$output getNet]
            unset -nocomplain load_cell($name)
          }
        }
      }
    }
    set front $next
  }
}

# A leaf is a buffer whose loads are only registers, clock gates, macros and load cells.
proc load_kinds {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set db_inst [$iterm getInst]
    set master [$db_inst getMaster]
    set name [string map {\\ {}} [$db_inst getName]]
    if {[$master isBlock]} {
      lappend kinds macro
    } elseif {[is_diode $master]} {
      lappend kinds diode
    } elseif {[is_gate $master]} {
      lappend kinds gate
    } elseif {[$master isSequential]} {
      lappend kinds register
    } elseif {[info exists ::load_cell($name)]} {
      lappend kinds load
    } else {
      lappend kinds buffer
    }
  }
  return $kinds
}

set table [open $work/clock.tsv w]
puts $table "instance\tcell\tclock\tlevel\tparent\tleaf\tsinks\tload_cells\tslew_rise_ns\tslew_fall_ns\tload_f\twire_f\toutput_net"
set leaves {}
foreach name $clock_cells {
  set inst $sta_inst($name)
  set master [$db_of($name) getMaster]
  set output_net NULL
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $input_of($name)} { set input_pin $pin }
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} { set output_net [$pin net] }
  }
  set leaf 0
  set sinks 0
  set load_cells 0
  set load 0.0
  set wire 0.0
  set net_name ""
  if {$output_net ne "NULL"} {
    set kinds [load_kinds $db_output_of($name)]
    set sinks [llength [lsearch -all -regexp $kinds {^(register|gate|macro)$}]]
    set load_cells [llength [lsearch -all -exact $kinds load]]
    if {$sinks > 0 && [lsearch -exact $kinds buffer] < 0 && ![is_gate $master]} {
      set leaf 1
      lappend leaves $name
    }
    set load [$output_net capacitance $scene max]
    set wire [$output_net wire_capacitance $scene max]
    set net_name [plain $output_net]
  }
  puts $table [join [list $name [$master getName] $clock_of($name) $level_of($name) $parent_of($name) $leaf $sinks $load_cells \
    [get_property $input_pin slew_max_rise] [get_property $input_pin slew_max_fall] $load $wire $net_name] \t]
}
close $table

# REGISTER CLOCK PINS
# Every register pin but the clock keeps its duty and stops toggling. What the registers then draw
# is the clock's share, with the same slews and the same weights of the state-dependent energies.
set held 0
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin is_register_clock]} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($key)]} {
      puts "power breakdown: FAIL, no activity for [plain $pin]"
      exit 1
    }
    sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
    incr held
  }
}
set table [open $work/held.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w"
foreach inst $registers {
  puts $table [join [list [plain $inst] {*}[power_of $inst]] \t]
}
close $table
puts "power breakdown: $held register pins held at their duty"

# LEAF SIZES
# The leaves take other sizes on the same wires, each case from the design as built. The registers
# stay held, so each sum is the clock's own power, with the sinks' clock-pin energy at the new
# slews.
if {[llength $leaves] == 0} {
  puts "power breakdown: FAIL, the clock network has no leaf buffer"
  exit 1
}
foreach name $leaves {
  set built($name) [get_property $sta_inst($name) ref_name]
}
set cases {
  as_built        {}                            {}
  buf_8_to_buf_4  {sg13g2_buf_8}                sg13g2_buf_4
  buf_8_to_buf_2  {sg13g2_buf_8}                sg13g2_buf_2
  all_to_buf_4    {sg13g2_buf_8 sg13g2_buf_16}  sg13g2_buf_4
}
set table [open $work/leaf_sizes.tsv w]
puts $table "case\tleaves\tclock_network_w\tregister_clock_pins_w\tmacro_w\tleakage_w\tleaf_slew_mean_ns\tleaf_slew_max_ns"
foreach {case from size} $cases {
  set swapped {}
  foreach name $leaves {
    if {$built($name) in $from} {
      replace_cell $sta_inst($name) $size
      lappend swapped $name
    } elseif {[get_property $sta_inst($name) ref_name] ne $built($name)} {
      replace_cell $sta_inst($name) $built($name)
    }
  }

  set clock_sum 0.0
  set register_sum 0.0
  set macro_sum 0.0
  set leakage 0.0
  foreach name $clock_cells {
    lassign [power_of $sta_inst($name)] internal switching leak
    set clock_sum [expr {$clock_sum + $internal + $switching}]
    set leakage [expr {$leakage + $leak}]
  }
  foreach inst $registers {
    lassign [power_of $inst] internal switching leak
    set register_sum [expr {$register_sum + $internal + $switching}]
    set leakage [expr {$leakage + $leak}]
  }
  foreach name [array names is_macro] {
    lassign [power_of $sta_inst($name)] internal switching leak
    set macro_sum [expr {$macro_sum + $internal + $switching}]
  }

  set slews [lmap name $leaves { get_property [get_pins -of_objects $sta_inst($name) -filter "direction == output"] slew_max }]
  set mean_slew [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
  set max_slew [tcl::mathfunc::max {*}$slews]
  puts $table [join [list $case [llength $swapped] $clock_sum $register_sum $macro_sum $leakage $mean_slew $max_slew] \t]
}
close $table

puts "power breakdown: [llength $clock_cells] clock cells, [llength $leaves] leaves"
