# SCAN FLOPS
source flow/scan_swap.tcl

# BANK CHANNEL TIE CELLS
# repair_tie_fanout gives each tied pin its own tie cell after the channel's region was made. Tie
# cells on a bank pin or on a register of the region join the region's group, so that global
# placement keeps them at their pins and not beyond the channel's ends or over the banks.
set block [ord::get_db_block]
set region [$block findRegion bank_channel]
if {$region ne "NULL"} {
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst} continue
        if {[$cell getGroup] eq $group || [[$cell getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "floorplan_post: $joined tie cells join the bank channel group"
}
