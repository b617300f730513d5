# TEST CONTROLS
# The timing-driven placer weights nets by the slack of the paths through them. Global placement
# therefore times the functional mode, as sign-off does, so that the static scan enable and test
# mode paths take no weight from the datapath. Later stages read the flow constraints again with
# both controls free, so that the shift paths still get hold repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DATAPATH REGION
# The shaper and the ramp and gain take 0.56 mm2, the largest part of the logic, and the bank block
# sits over them. Left free, global placement spreads them around the block into the two pockets
# beside it and splits a branch filter or the Horner stages across it (run r11: branch stage
# registers 1.3 to 1.8 mm from their logic). A region under the block holds both units during
# global placement only. It spans the block and 100 um on either side, from the block's lower halo
# down as far as their cell area needs at 2.5 points under the placement density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_box ""
set halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  if {[$inst getHalo] ne "NULL"} { set halo [expr {max($halo, [[$inst getHalo] yMin])}] }
  set box [$inst getBBox]
  if {$bank_box eq ""} {
    set bank_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $bank_box x0 y0 x1 y1
    set bank_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$bank_box eq ""} { error "global_place_pre: no symbol bank found" }

set datapath {}
set datapath_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_(shaper|ramp_gain)/} [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  lappend datapath $inst
  set master [$inst getMaster]
  set datapath_area [expr {$datapath_area + double([$master getWidth]) * [$master getHeight]}]
}
if {![llength $datapath]} { error "global_place_pre: no shaper or ramp cell found" }

set side [expr {round(100.0 * $dbu)}]
set fill [expr {$::env(PLACE_DENSITY) - 0.025}]
lassign $bank_box bank_x0 bank_y0 bank_x1 bank_y1
set region_x0 [expr {$bank_x0 - $halo - $side}]
set region_x1 [expr {$bank_x1 + $halo + $side}]
set region_y1 [expr {$bank_y0 - $halo}]
set region_y0 [expr {round($region_y1 - $datapath_area / $fill / ($region_x1 - $region_x0))}]
set core [$block getCoreArea]
if {$region_x0 < [$core xMin] || $region_x1 > [$core xMax] || $region_y0 < [$core yMin]} {
  error "global_place_pre: the datapath region does not fit in the core"
}

set region [odb::dbRegion_create $block datapath]
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 $region_y1
set group [odb::dbGroup_create $region datapath]
foreach inst $datapath { $group addInst $inst }
puts [format "global_place_pre: datapath region (%.1f %.1f) to (%.1f %.1f) um holds %d cells of %.3f mm2" \
  [expr {$region_x0 / double($dbu)}] [expr {$region_y0 / double($dbu)}] [expr {$region_x1 / double($dbu)}] \
  [expr {$region_y1 / double($dbu)}] [llength $datapath] [expr {$datapath_area / $dbu / $dbu / 1e6}]]

# INPUT PIN BUFFERS
source flow/pin_buffers.tcl
