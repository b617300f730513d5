# Usage: openroad -exit -no_init scripts/restart_fanout.tcl
# Environment: FANOUT_ODB, optional FANOUT_LIMIT (default 24), FANOUT_REPORT (output file).

if {![info exists ::env(FANOUT_ODB)]} {
  puts "restart fanout: FANOUT_ODB is not set"
  exit 2
}
set limit 24
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}

read_db $::env(FANOUT_ODB)
set block [ord::get_db_block]

# Buffers, inverters and delay cells pass the restart on, so their loads count instead of them.
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlygate4sd[0-9])_} [$master getName]]
}

proc is_start {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc count_sinks {net visited_name} {
  upvar $visited_name visited
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      if {[info exists visited([$inst getName])]} {
        continue
      }
      set visited([$inst getName]) 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr sinks [count_sinks [$out getNet] visited]
        }
      }
    } else {
      incr sinks
    }
  }
  incr sinks [llength [$net getBTerms]]
  return $sinks
}

# RESTART COPIES
set copies {}
foreach inst [$block getInsts] {
  if {[string match *restart_copy_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend copies $inst
  }
}

# FAN-IN OF THE RESTART DECISION
# Back from each copy's data pin through combinational cells to the registers and macros that
# start the path. Scan data and scan enable pins are not followed.
array set seen {}
array set fanin {}
set stack {}
set unread 0
foreach copy $copies {
  set data [$copy findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    puts "restart fanout: [$copy getName] has no connected D pin"
    incr unread
    continue
  }
  lappend stack [$data getNet]
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[info exists seen(net,[$net getName])]} {
    continue
  }
  set seen(net,[$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_start $inst]} {
      set fanin([$inst getName]) $inst
      continue
    }
    if {[info exists seen(inst,[$inst getName])]} {
      continue
    }
    set seen(inst,[$inst getName]) 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}

# COUNT
set lines [list [format "%-60s %-8s %6s" register role sinks]]
set over 0
set worst 0
set checked 0
set registers {}
foreach copy $copies {
  lappend registers [list $copy copy]
}
foreach name [lsort [array names fanin]] {
  set inst $fanin($name)
  if {[lsearch -exact $copies $inst] < 0} {
    lappend registers [list $inst fan-in]
  }
}
foreach entry $registers {
  lassign $entry inst role
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      array unset visited
      array set visited {}
      incr sinks [count_sinks [$iterm getNet] visited]
    }
  }
  incr checked
  if {$sinks > $worst} {
    set worst $sinks
  }
  set mark ""
  if {$sinks > $limit} {
    set mark " over"
    incr over
  }
  lappend lines [format "%-60s %-8s %6d%s" [$inst getName] $role $sinks $mark]
}
set fanin_count [expr {$checked - [llength $copies]}]
lappend lines "restart copies [llength $copies], fan-in registers $fanin_count, most sinks $worst, limit $limit, $over over"
set text [join $lines "\n"]
puts $text
if {[info exists ::env(FANOUT_REPORT)]} {
  set out [open $::env(FANOUT_REPORT) w]
  puts $out $text
  close $out
}
if {[llength $copies] == 0} {
  puts "restart fanout: FAIL, no restart register found"
  exit 1
}
if {$unread > 0 || $fanin_count == 0} {
  puts "restart fanout: FAIL, the restart decision's fan-in could not be traced"
  exit 1
}
if {$over > 0} {
  puts "restart fanout: FAIL"
  exit 1
}
puts "restart fanout: PASS"
