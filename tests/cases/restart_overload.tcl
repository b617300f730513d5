# Sinks of other restart copies move to the first copy until it drives more than 24 of them.
read_db $::env(GOOD_ODB)
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *restart_copy_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend copies $inst
  }
}
if {[llength $copies] < 2} {
  puts "fewer than two restart copies"
  exit 1
}
set target [[[lindex $copies 0] findITerm Q] getNet]
set moved 0
foreach copy [lrange $copies 1 end] {
  if {$moved > 24} {
    break
  }
  foreach iterm [[[$copy findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
if {$moved <= 24} {
  puts "only $moved sinks to move"
  exit 1
}
puts "moved $moved sinks to [[lindex $copies 0] getName]"
write_db $::env(BAD_ODB)
