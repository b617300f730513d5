# Usage: openroad -exit -no_init scripts/check_placed.tcl
# Environment: PLACED_ODB.

if {![info exists ::env(PLACED_ODB)]} {
  puts "placed check: PLACED_ODB is not set"
  exit 2
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc miss {text} {
  global misses
  puts "miss: $text"
  incr misses
}

# MACROS
# Every macro is placed, lies inside the core, sits on the manufacturing grid and overlaps no other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  miss "expected 5 macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  if {![$inst isPlaced]} {
    miss "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0} {
    miss "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# STANDARD CELLS
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  miss "$unplaced instances are not placed"
}
if {[catch {check_placement} result]} {
  miss "check_placement: $result"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  miss "$floating supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    miss "supply net $net_name is missing"
    continue
  }
  if {[catch {check_power_grid -net $net_name} result]} {
    miss "check_power_grid $net_name: $result"
  }
}

if {$misses > 0} {
  puts "placed check: FAIL, $misses misses"
  exit 1
}
puts "placed check: PASS, [llength $macros] macros, [llength [$block getInsts]] instances"
