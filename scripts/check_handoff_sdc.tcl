foreach name {CHECK_ODB CHECK_LIBS CHECK_SPEF CHECK_SDC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff SDC check: FAIL, $name is not set"
    exit 2
  }
}

# LOAD
# With CHECK_MODE set, the project's own mode file is read as sign-off reads it. Without it, the
# written SDC must stand alone. The SPEF comes first, because the mode file picks its reference
# registers from the timing when it is read, and again after the SDC, because OpenSTA times a
# port load set after the parasitics wrongly until they are read again.
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
  set ::clock_tree_built 1
}
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_ODB)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  read_spef $::env(CHECK_SPEF)
} message]} {
  puts "handoff SDC check: FAIL, cannot time $::env(CHECK_SDC): $message"
  exit 2
}

# UNCONSTRAINED ENDPOINTS
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
puts $setup_report
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $setup_report -> unconstrained

# WORST SLACK BY CAPTURE CLOCK
set report [open $::env(CHECK_REPORT) w]
puts $report "unconstrained\tall\t$unconstrained"
foreach clock [all_clocks] {
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -to $clock -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $report "$side\t[get_name $clock]\t$worst"
  }
}
close $report
puts "handoff SDC check: $unconstrained unconstrained endpoints with $::env(CHECK_SDC)"
