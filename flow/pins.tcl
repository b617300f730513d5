set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

# Pins sit on the routing tracks, which count from the core origin, with their centres 0.4 um
# inside the die. Hooks are sourced inside a procedure, so what the procedures below share lives
# in the global namespace.
set ::btx_edges [dict create north [list [expr {$die_height - 0.4}] [expr {fmod($core_x0, 0.48)}]] \
  south [list 0.4 [expr {fmod($core_x0, 0.48)}]] east [list [expr {$die_width - 0.4}] [expr {fmod($core_y0, 0.42)}]] \
  west [list 0.4 [expr {fmod($core_y0, 0.42)}]]]
set ::btx_pin_sides {}

proc btx_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Ports run in the order given, from the start of the span, on tracks pitch_tracks apart.
proc btx_pin_row {edge ports start pitch_tracks} {
  lassign [dict get $::btx_edges $edge] boundary track
  if {$edge in {north south}} {
    set grid 0.48
    set layer Metal2
    set size {0.20 0.80}
  } else {
    set grid 0.42
    set layer Metal3
    set size {0.80 0.20}
  }
  set position [expr {$track + ceil(($start - $track) / $grid) * $grid}]
  foreach port $ports {
    set location [expr {$edge in {north south} ? [list $position $boundary] : [list $boundary $position]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set ::btx_pin_sides $port $edge
    set position [expr {$position + $pitch_tracks * $grid}]
  }
}

proc btx_centre {count pitch_tracks middle track} {
  return [expr {$middle - ($count - 1) * $pitch_tracks * $track / 2.0}]
}

# CLOCKS AND TEST
# Clocks enter at the southwest corner, beside the DAC clock divider; resets and test follow
# them up the west edge.
btx_pin_row west [btx_ports {clk_sample clk_fabric}] [expr {$core_y0 + 4.0}] 10
btx_pin_row west [btx_ports {rst_sample_n rst_fabric_n scan_en test_mode scan_in* scan_out*}] \
  [expr {$core_y0 + 16.0}] 10

# TIME REFERENCE
set tref [btx_ports {tref_load tref_time*}]
btx_pin_row west $tref [btx_centre [llength $tref] 10 [expr {$die_height / 2.0}] 0.42] 10

# MAPPER STREAM
# Over the gap between the two columns of symbol banks.
set bank_x0 $die_width
set bank_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  set box [$inst getBBox]
  set bank_x0 [expr {min($bank_x0, [$box xMin] / double($dbu))}]
  set bank_x1 [expr {max($bank_x1, [$box xMax] / double($dbu))}]
}
set sym [btx_ports {sym_valid sym_data* sym_ready}]
btx_pin_row north $sym [btx_centre [llength $sym] 3 [expr {($bank_x0 + $bank_x1) / 2.0}] 0.48] 3

# DAC PORT
btx_pin_row south [btx_ports {dac_txen dac_i* dac_q*}] [expr {$core_x0 + 40.0}] 10

# AHB-LITE AND INTERRUPT
# Above the descriptor SRAM, which is flush with the east edge.
set ahb_start [expr {$core_y0 + 180.0}]
btx_pin_row east [btx_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_haddr* ahb_hready
  ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata* irq}] $ahb_start 10

# Every port needs exactly one place.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $::btx_pin_sides [$bterm getName]]} { error "port [$bterm getName] has no pin side" }
}
