foreach name {ECO_ODB ECO_LIBS ECO_SPEF ECO_SDC ECO_MODE ECO_CORNER ECO_SIDE ECO_PINS ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_timing: FAIL, $name is not set"
    exit 2
  }
}
set corner $::env(ECO_CORNER)
set side $::env(ECO_SIDE)
set report [open $::env(ECO_REPORT) w]

# LOAD
define_corners $corner
foreach lib $::env(ECO_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_ODB)

# PARASITICS
# Every net gets its placement estimate first, and the SPEF, which holds only the nets that the
# ECO left alone, then replaces the estimate on those.
set ::env(CORNERS) $corner
source flow/set_rc.tcl
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
source $::env(ECO_SDC)

# PATHS
# Each line names a pin as the database does, with its brackets escaped, so the lines are split
# and never read as Tcl lists.
set pins {through {} to {} changed {}}
set handle [open $::env(ECO_PINS)]
foreach line [split [read $handle] "\n"] {
  set fields [split $line " "]
  if {[llength $fields] != 2} continue
  set kind [lindex $fields 0]
  set pin [lindex $fields 1]
  set found [get_pins -quiet $pin]
  if {![llength $found] || ![dict exists $pins $kind]} {
    puts "eco_timing: FAIL, cannot find '$line' of $::env(ECO_PINS) in the database"
    exit 1
  }
  dict lappend pins $kind {*}$found
}
close $handle
set through [dict get $pins through]
set to [dict get $pins to]
set changed [dict get $pins changed]
if {![llength $through] && ![llength $to] && ![llength $changed]} {
  puts "eco_timing: FAIL, no pin in $::env(ECO_PINS)"
  exit 1
}

proc worst {side scope args} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    puts $::report [join [list path $scope [format %.4f $slack] [get_full_name [get_property $path startpoint]] \
                            [get_full_name [get_property $path endpoint]]] "\t"]
    incr count
  }
  puts "eco_timing: $scope, $count paths"
}

if {[llength $through]} {
  worst $side new -through $through
}
if {[llength $to]} {
  worst $side endpoint -to $to
}
if {[llength $changed]} {
  worst $side changed -through $changed
}
puts $report "done"
close $report
