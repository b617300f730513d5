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

# COUNT
set lines [list [format "%-60s %6s" register sinks]]
set copies 0
set over 0
set worst 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *restart_copy_q* $name]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  incr copies
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      array unset visited
      array set visited {}
      incr sinks [count_sinks [$iterm getNet] visited]
    }
  }
  if {$sinks > $worst} {
    set worst $sinks
  }
  set mark ""
  if {$sinks > $limit} {
    set mark " over"
    incr over
  }
  lappend lines [format "%-60s %6d%s" $name $sinks $mark]
}
lappend lines "restart copies $copies, most sinks $worst, limit $limit, $over over"
set text [join $lines "\n"]
puts $text
if {[info exists ::env(FANOUT_REPORT)]} {
  set out [open $::env(FANOUT_REPORT) w]
  puts $out $text
  close $out
}
if {$copies == 0} {
  puts "restart fanout: FAIL, no restart register found"
  exit 1
}
if {$over > 0} {
  puts "restart fanout: FAIL"
  exit 1
}
puts "restart fanout: PASS"
