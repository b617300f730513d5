# The tree builder clones the driver of a clock net beside any group of its sinks beyond its reach
# (1,470 um on this die) and feeds the clone from the driver's input. A clone of a trunk repeater
# taps its registers ahead of every tree level, so the flow stops here rather than pad them later.
set clones {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clone_[0-9]+_(clk_(sample|fabric)_trunk_[0-9]+)} [$inst getName] -> original]} {
    set loads [llength [[[$inst findITerm X] getNet] getITerms]]
    lappend clones "[$inst getName] (copy of $original, [expr {$loads - 1}] loads)"
  }
}
if {[llength $clones]} {
  error "trunk_clones: the tree builder cloned a trunk repeater for sinks far from the rest of their clock: [join $clones {, }]"
}
puts "trunk_clones: no trunk repeater cloned"
