foreach name {HANDOFF_ODB HANDOFF_MODE HANDOFF_MODE_SDC HANDOFF_SLOW_LIBS HANDOFF_FAST_LIBS
              HANDOFF_SLOW_SPEF HANDOFF_FAST_SPEF HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff SDC: FAIL, $name is not set"
    exit 2
  }
}
set mode $::env(HANDOFF_MODE)

# LOAD
# Both corners are loaded, so that each port budget names the register whose clock arrival lies
# nearest the mean at both of them. The SPEF is read before the SDC because the SDC picks that
# register from the timing when it is read.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {
  define_corners slow fast
  foreach corner {slow fast} name {HANDOFF_SLOW_LIBS HANDOFF_FAST_LIBS} {
    foreach lib $::env($name) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(HANDOFF_ODB)
  read_spef -corner slow $::env(HANDOFF_SLOW_SPEF)
  read_spef -corner fast $::env(HANDOFF_FAST_SPEF)
  read_sdc $::env(HANDOFF_MODE_SDC)
} message]} {
  puts "handoff SDC: FAIL, cannot load the $mode mode: $message"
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
puts "handoff SDC: $mode mode written to $::env(HANDOFF_SDC)"
