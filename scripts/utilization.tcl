foreach name {UTIL_ODB UTIL_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "utilization: FAIL, $name is not set"
    exit 2
  }
}
set stage $::env(UTIL_STAGE)
set target 54.0
set tolerance 2.0

if {[catch {read_db $::env(UTIL_ODB)} message]} {
  puts "utilization: FAIL, cannot read $::env(UTIL_ODB): $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL, $::env(UTIL_ODB) holds no block"
  exit 2
}
set um2 [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
if {$core_area <= 0} {
  puts "utilization: FAIL, the core has no area"
  exit 1
}

# CELL AREA
# Fill and decap only occupy free space, so they are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "standard cells %d, %.0f um2" $cells $cell_area]
puts [format "macros %d, %.0f um2" $macros $macro_area]
puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / sqrt($um2)}] [expr {[$core dy] / sqrt($um2)}] $core_area]
puts [format "utilization %.2f%% at the %s stage" $utilization $stage]

# The starting utilization is a target only where the floorplan sizes the core.
if {$stage ne "floorplan"} {
  puts "utilization: reported only after the floorplan"
  exit 0
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: FAIL, %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
  exit 1
}
puts "utilization: PASS"
