# The kit's extraction rules are nominal, and sign-off scales their capacitance by corner and keeps
# the resistance. Each corner reads a copy of $spef whose C_UNIT line carries its scale, as in
# sign-off's own files.
foreach corner $::env(CORNERS) {
  set scale $::env(BTX_[string toupper $corner]_CAP_SCALE)
  set corner_spef [file rootname $spef]_$corner.spef
  set input [open $spef r]
  set output [open $corner_spef w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "corner_spef: $spef has '$line', expected '*C_UNIT 1 PF'"
      }
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $output $line
  }
  if {!$found} {
    error "corner_spef: no C_UNIT line in the header of $spef"
  }
  fcopy $input $output
  close $input
  close $output
  read_spef -corner $corner $corner_spef
}
