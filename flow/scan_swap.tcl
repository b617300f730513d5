# Every flop becomes its scan twin before the power grid exists (scan_replace crashes on IHP once
# the grid is built). The kit's masters differ in pin count, so each flop is rebuilt under its own
# name with its connections, its group and SCE on scan_en. SCD takes the flop's own Q until
# flow/scan_stitch.tcl orders the chains by location.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  if {$group ne "NULL"} { $group addInst $scan_flop }
  [$scan_flop findITerm SCE] connect $scan_enable
  set q [$scan_flop findITerm Q]
  if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block ${name}_q] }
  [$scan_flop findITerm SCD] connect [$q getNet]
  incr swapped
}
puts "scan_swap: $swapped flops replaced by their scan twins"
