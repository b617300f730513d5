if {![info exists ::env(NETS_ODB)]} {
  puts "register nets: NETS_ODB is not set"
  exit 2
}
set pattern u_shaper/*
if {[info exists ::env(NETS_PATTERN)]} { set pattern $::env(NETS_PATTERN) }
set count 30
if {[info exists ::env(NETS_COUNT)]} { set count $::env(NETS_COUNT) }

read_db $::env(NETS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET LENGTH
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# INPUT SIDE
# From a D pin back through buffers to the gate, flop, macro or port that drives it.
proc trace_input {iterm} {
  set net [$iterm getNet]
  set length 0
  set repeaters 0
  while {$net ne "NULL"} {
    set wire [net_length $net]
    incr length $wire
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} { return [list $length $repeaters port [pin_xy $iterm]] }
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list $length $repeaters [$inst getName] [pin_xy $driver]] }
    incr repeaters
    set net [[$inst findITerm A] getNet]
  }
  error "unconnected repeater before [[$iterm getInst] getName]"
}

# OUTPUT SIDE
# From a Q pin forward through buffers to its farthest functional load. Scan inputs are left out.
proc trace_output {iterm} {
  set from [pin_xy $iterm]
  set frontier [list [$iterm getNet]]
  set length 0
  set repeaters 0
  set far_distance -1
  set far_name none
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set wire [net_length $net]
      incr length $wire
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
        set inst [$load getInst]
        if {[is_repeater $inst]} {
          incr repeaters
          lappend next [[$inst findITerm X] getNet]
          continue
        }
        set gap [distance $from [pin_xy $load]]
        if {$gap > $far_distance} {
          set far_distance $gap
          set far_name [$inst getName]
        }
      }
      if {[llength [$net getBTerms]]} { set far_name port }
    }
    set frontier $next
  }
  return [list $length $repeaters $far_name [expr {max($far_distance, 0)}]]
}

# REGISTERS
set rows {}
set registers 0
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set d [$inst findITerm D]
  set q [$inst findITerm Q]
  if {$d eq "NULL" || $q eq "NULL"} continue
  incr registers
  if {[$d getNet] ne "NULL"} {
    lassign [trace_input $d] length repeaters source source_xy
    lappend rows [list $length [distance [pin_xy $d] $source_xy] $repeaters D [$inst getName] $source]
  }
  if {[$q getNet] ne "NULL"} {
    lassign [trace_output $q] length repeaters load gap
    lappend rows [list $length $gap $repeaters Q [$inst getName] $load]
  }
}
if {!$registers} {
  puts "register nets: no register matches $pattern"
  exit 1
}

# REPORT
# Rows are ranked by the reach from the register to its logic, or by net length with NETS_ORDER=length.
set key 1
if {[info exists ::env(NETS_ORDER)] && $::env(NETS_ORDER) eq "length"} { set key 0 }
set rows [lsort -integer -decreasing -index $key $rows]
set lines [list [format "%9s %9s %4s %-3s %s" hpwl_um reach_um reps pin "register, then the logic it meets"]]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row length reach repeaters pin register other
  set arrow [expr {$pin eq "D" ? "<-" : "->"}]
  lappend lines [format "%9.1f %9.1f %4d %-3s %s %s %s" [expr {$length / double($dbu)}] \
    [expr {$reach / double($dbu)}] $repeaters $pin $register $arrow $other]
}
foreach limit {200 400 800} {
  set over 0
  foreach row $rows { if {[lindex $row 1] > $limit * $dbu} { incr over } }
  lappend lines "pins of $registers registers with a reach over $limit um: $over"
}
set total 0
foreach row $rows { incr total [lindex $row 0] }
lappend lines [format "register-to-logic length %.1f mm over %d pins" [expr {$total / double($dbu) / 1000.0}] [llength $rows]]
puts [join $lines \n]
if {[info exists ::env(NETS_REPORT)]} {
  set file [open $::env(NETS_REPORT) w]
  puts $file [join $lines \n]
  close $file
}
