foreach name {HANDOFF_ODB HANDOFF_MODE HANDOFF_MODE_SDC HANDOFF_CORNER HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff SDC: FAIL, $name is not set"
    exit 2
  }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# LOAD
# One corner a session, as sign-off times it. Each port budget names the register whose clock
# arrival lies nearest the mean, and that register differs between corners, so each corner gets
# its own file. The SPEF is read before the SDC because the SDC picks the register when it is read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_MODE_SDC)
} message]} {
  puts "handoff SDC: FAIL, cannot load the $mode mode at the $corner corner: $message"
  exit 2
}

# WRITE
write_sdc -no_timestamp $::env(HANDOFF_SDC)
set text [read [set file [open $::env(HANDOFF_SDC)]]]
close $file
if {[regexp -line {^\s*source\s} $text] || [string first $::env(FLOW_HOME) $text] >= 0 || [string first /opt/ $text] >= 0} {
  puts "handoff SDC: FAIL, $::env(HANDOFF_SDC) still refers to a file of the installed tools"
  exit 1
}
puts "handoff SDC: $mode mode at the $corner corner written to $::env(HANDOFF_SDC)"
