# Usage: openroad -exit -no_init scripts/stage_balance.tcl
# Environment: BALANCE_ODB, BALANCE_SDC, BALANCE_LIBS (slow-corner Liberty files), optional
# BALANCE_SPEF (routed parasitics; placement estimate without it), BALANCE_LIMIT_NS (default 1.5),
# BALANCE_REPORT (output file).

foreach name {BALANCE_ODB BALANCE_SDC BALANCE_LIBS} {
  if {![info exists ::env($name)]} {
    puts "stage balance: $name is not set"
    exit 2
  }
}
set limit 1.5
if {[info exists ::env(BALANCE_LIMIT_NS)]} {
  set limit $::env(BALANCE_LIMIT_NS)
}

# LOAD
foreach lib $::env(BALANCE_LIBS) {
  read_liberty $lib
}
read_db $::env(BALANCE_ODB)
read_sdc $::env(BALANCE_SDC)
if {[info exists ::env(BALANCE_SPEF)] && $::env(BALANCE_SPEF) ne ""} {
  read_spef $::env(BALANCE_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

# GROUP ENDPOINTS BY STAGE
# A register belongs to an arithmetic stage when its name carries SECTION_stageN_.
set pattern {(?:^|[./])([a-z]+)_stage([0-9]+)_}

# Synthesis names a register that drives a unit's output port after the port, and a register of
# an unpacked array after the wire it drives, so these take the stage that the RTL names.
set renamed {
  {[./]u_branch/v[^a-z_]}               branch 3
  {^u_shaper/y_[iq][^a-z_]}             horner 9
  {^u_ramp_gain/z_[iq][^a-z_]}          gain 2
  {^u_nco/(cos|sin)_out}                cordic 13
  {^u_mixer/gen_channel.*gen_level2.*row} mixer 1
}
array set worst {}
array set count {}
set unknown 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  set found [regexp $pattern $name -> section stage]
  foreach {renamed_pattern renamed_section renamed_stage} $renamed {
    if {!$found && [regexp $renamed_pattern $name]} {
      set section $renamed_section
      set stage $renamed_stage
      set found 1
    }
  }
  if {!$found} {
    continue
  }
  # Valid flags travel with the stages but carry no arithmetic.
  if {[string match *_valid_q* $name]} {
    continue
  }
  set pin [get_pins -quiet $name/D]
  if {$pin eq ""} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e20} {
    incr unknown
    continue
  }
  set key "${section}_stage$stage"
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  incr count($key)
}

# REPORT
set keys [lsort -dictionary [array names worst]]
if {[llength $keys] < 2} {
  puts "stage balance: FAIL, fewer than two arithmetic stages found"
  exit 1
}
set floor [tcl::mathfunc::min {*}[lmap key $keys {set worst($key)}]]
set lines [list "stage balance, setup at the slow corner, $parasitics" \
  [format "%-20s %8s %10s %10s" stage registers slack_ns above_worst]]
set misses 0
foreach key $keys {
  set above [expr {$worst($key) - $floor}]
  set mark ""
  if {$above > $limit} {
    set mark " over"
    incr misses
  }
  lappend lines [format "%-20s %8d %10.3f %10.3f%s" $key $count($key) $worst($key) $above $mark]
}
lappend lines "unconstrained stage registers: $unknown"
lappend lines [format "worst stage slack %.3f ns, limit %.2f ns above it, %d stages over" $floor $limit $misses]
set text [join $lines "\n"]
puts $text
if {[info exists ::env(BALANCE_REPORT)]} {
  set out [open $::env(BALANCE_REPORT) w]
  puts $out $text
  close $out
}
if {$unknown > 0} {
  puts "stage balance: FAIL, $unknown stage registers have no setup check"
  exit 1
}
if {$misses > 0} {
  puts "stage balance: FAIL"
  exit 1
}
puts "stage balance: PASS"
