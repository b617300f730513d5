# Every sink of the other copies of the time counter's load register moves to the first copy.
read_db $::env(GOOD_ODB)
set copies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *tref_load_q* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend copies $inst
  }
}
if {[llength $copies] < 2} {
  puts "fewer than two load register copies"
  exit 1
}
set target [[[lindex $copies 0] findITerm Q] getNet]
set moved 0
foreach copy [lrange $copies 1 end] {
  foreach iterm [[[$copy findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
}
if {$moved == 0} {
  puts "no sinks to move"
  exit 1
}
puts "moved $moved sinks to [[lindex $copies 0] getName]"
write_db $::env(BAD_ODB)
