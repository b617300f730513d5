foreach name {INPUT_ODB INPUT_SDC INPUT_LIBS INPUT_MODE INPUT_CORNER INPUT_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "input paths: FAIL, $name is not set"
    exit 2
  }
}
set mode $::env(INPUT_MODE)
set corner $::env(INPUT_CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set prefix $::env(INPUT_WORK)/$mode.$corner

# LOAD
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {
  foreach lib $::env(INPUT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(INPUT_ODB)
} message]} {
  puts "input paths: FAIL, cannot read $::env(INPUT_ODB): $message"
  exit 2
}

# PIN BUFFERS
# Every signal input drives exactly one buffer, whose input pin lies within pin_reach of the port's
# pin. Clock ports and inputs that drive nothing are left out.
set pin_reach 30.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
set drivers {}
set misplaced {}
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    lappend unread [$bterm getName]
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend misplaced "[$bterm getName] drives [llength $iterms] loads, first [$inst getName]"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [$iterm getAvgXY] found x y
  set reach [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu}]
  if {$reach > $pin_reach} {
    lappend misplaced [format "%s buffer %s %.1f um from the pin" [$bterm getName] [$inst getName] $reach]
    continue
  }
  lappend changed [$bterm getName]
  lappend drivers [$bterm getName]
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT"} {
      lappend drivers [$inst getName]/[[$output getMTerm] getName]
    }
  }
}
if {[llength $misplaced]} {
  puts "input paths: FAIL, [llength $misplaced] inputs in $::env(INPUT_ODB) do not drive one buffer within $pin_reach um of the pin (first [lindex $misplaced 0])"
  foreach line $misplaced { puts "  $line" }
  exit 1
}
if {![llength $changed]} {
  puts "input paths: FAIL, no buffered input in $::env(INPUT_ODB)"
  exit 1
}
puts "input paths: [llength $changed] inputs drive one buffer within $pin_reach um of the pin, [llength $unread] drive nothing ([join $unread { }])"
set changed [lsort -dictionary -unique $changed]

# PARASITICS AND CONSTRAINTS
# The parasitics come first, because the mode file takes its port budgets from the mean clock arrival
# when it is read, and again after the SDC, because OpenSTA times a port load set after the
# parasitics wrongly until they are read again.
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  set parasitics "extracted"
  set load_parasitics {read_spef $::env(INPUT_SPEF)}
} else {
  set parasitics "placement estimate"
  set load_parasitics {estimate_parasitics -placement}
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
if {[catch {
  eval $load_parasitics
  read_sdc $::env(INPUT_SDC)
  eval $load_parasitics
} message]} {
  puts "input paths: FAIL, cannot time $::env(INPUT_ODB) with $::env(INPUT_SDC): $message"
  exit 2
}
# A SPEF of another database is read with warnings alone, so every driver on the changed nets must
# be annotated from it.
if {$parasitics eq "extracted"} {
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found [0-9]+ unannotated drivers} $annotation]} {
    puts "input paths: FAIL, cannot read the parasitic annotation report"
    exit 2
  }
  set unannotated [lmap line [split $annotation "\n"] {string trim $line}]
  set missing [lmap pin $drivers {expr {$pin in $unannotated ? $pin : [continue]}}]
  if {[llength $missing]} {
    puts "input paths: FAIL, $::env(INPUT_SPEF) does not fit $::env(INPUT_ODB), since [llength $missing] drivers on the buffered nets have no parasitics (first [lindex $missing 0])"
    exit 1
  }
}
if {[llength [get_clocks clk_sample]] != 1 || [llength [get_clocks clk_fabric]] != 1} {
  puts "input paths: FAIL, $::env(INPUT_SDC) does not define both clocks"
  exit 2
}

# FALSE PATHS
# The constraints as OpenSTA holds them are written out and read back in a safe interpreter, which
# records each false path that starts at ports alone and ignores every other command.
write_sdc $prefix.sdc
set reader [interp create -safe]
$reader eval {
  set false_from {}
  proc unknown {args} {}
  proc named {kind names} {
    set objects {}
    foreach name $names {
      lappend objects $kind $name
    }
    return $objects
  }
  proc get_ports {args} {
    return [named port [lindex $args end]]
  }
  proc get_clocks {args} {
    return [named clock [lindex $args end]]
  }
  proc get_pins {args} {
    return [named pin [lindex $args end]]
  }
  proc set_false_path {args} {
    set sides {max min}
    set from {}
    set narrowed 0
    for {set index 0} {$index < [llength $args]} {incr index} {
      switch -- [lindex $args $index] {
        -setup {set sides max}
        -hold {set sides min}
        -from {set from [concat {*}[lindex $args [incr index]]]}
        -to - -through - -rise_to - -fall_to - -rise_through - -fall_through {set narrowed 1; incr index}
      }
    }
    if {$narrowed} {
      return
    }
    foreach {kind name} $from {
      if {$kind eq "port"} {
        foreach bound $sides {
          dict lappend ::false_from $bound $name
        }
      }
    }
  }
}
set handle [open $prefix.sdc]
set written [read $handle]
close $handle
if {[catch {$reader eval $written} message]} {
  puts "input paths: FAIL, cannot read back $prefix.sdc: $message"
  exit 2
}
set false_from [$reader eval {set false_from}]
interp delete $reader

# WORST PATH OF EACH PORT
set rows {}
set groups {}
foreach port $changed {
  set group [regsub {\[[0-9]+\]$} $port ""]
  dict lappend groups $group $port
  set path ""
  foreach candidate [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path ne ""} {
    set check [$path check_role]
    set clock [get_property $path endpoint_clock]
    if {$clock ne ""} {
      append check " [get_name $clock]"
    }
    if {[$path is_path_delay]} {
      append check " path delay"
    }
    set slack [format %.3f [get_property $path slack]]
    lappend rows [list $port $group $slack $check [get_full_name [get_property $path endpoint]] timed]
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value in {0 1}} {
    set reason "held at $value by case analysis"
  } elseif {[dict exists $false_from $side] && $port in [dict get $false_from $side]} {
    set reason "[expr {$side eq "max" ? "setup" : "hold"}] false-pathed from the port"
  } else {
    set reason "miss"
  }
  lappend rows [list $port $group - - - $reason]
}

# FULL PATHS
set handle [open $prefix.paths.txt w]
puts $handle "$mode mode, $corner corner, $side paths from the buffered inputs, $parasitics parasitics"
close $handle
dict for {group ports} $groups {
  set handle [open $prefix.paths.txt a]
  puts $handle "\n=== $group ([llength $ports] [expr {[llength $ports] == 1 ? "port" : "ports"}])\n"
  foreach row [lsearch -all -inline -exact -index 1 $rows $group] {
    if {[lindex $row 5] ne "timed"} {
      puts $handle "[lindex $row 0]: no timed path ([lindex $row 5])"
    }
  }
  close $handle
  report_checks -from [get_ports $ports] -path_delay $side -format full_clock_expanded -digits 3 \
    -fields {slew cap fanout} >> $prefix.paths.txt
}

# PORT TABLE
set handle [open $prefix.ports.tsv w]
puts $handle [join [list # $mode $corner $side $parasitics $::env(INPUT_ODB)] "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
  lassign $row port group slack check endpoint status
  if {$status eq "timed"} {
    puts [format "%-16s %9s  %-28s %s" $port $slack $check $endpoint]
  } else {
    puts [format "%-16s %9s  no timed path (%s)" $port - $status]
  }
}
close $handle

set timed [llength [lsearch -all -exact -index 5 $rows timed]]
set misses [llength [lsearch -all -exact -index 5 $rows miss]]
puts "input paths: $mode $corner $side, [llength $changed] buffered inputs, $timed timed, $misses without a path, $parasitics parasitics"
