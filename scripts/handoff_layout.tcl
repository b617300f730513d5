foreach name {HANDOFF_ODB HANDOFF_DIR HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff layout: FAIL, $name is not set"
    exit 2
  }
}
set out $::env(HANDOFF_DIR)

if {[catch {read_db $::env(HANDOFF_ODB)} message]} {
  puts "handoff layout: FAIL, cannot read $::env(HANDOFF_ODB): $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "btx"} {
  puts "handoff layout: FAIL, $::env(HANDOFF_ODB) holds no block named btx"
  exit 2
}

# ABSTRACT
# Every used layer is obstructed over the whole block here. scripts/handoff_lef.py then cuts the
# pins out of those obstructions.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/btx_abstract.lef

# NETLISTS
# Fill cells hold no device. Antenna diodes hold one but no function, so only LVS needs them.
set fill {}
set antenna {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch [$master getType] {
      CORE_SPACER { lappend fill [$master getName] }
      CORE_ANTENNACELL { lappend antenna [$master getName] }
    }
  }
}
if {[llength $fill] == 0 || [llength $antenna] == 0} {
  puts "handoff layout: FAIL, no fill or antenna masters found"
  exit 1
}
write_verilog -remove_cells [concat $fill $antenna] $out/btx.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/btx_pg.v

puts "handoff layout: abstract and netlists written to $out"
