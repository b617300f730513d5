# Flops that capture the banks' read data or drive their address, data and enables belong at the
# bank pins. They are found through buffers and inverters, and through one gate on inputs (the
# memory enable is gated by scan_en).
proc btx_is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

proc btx_is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc btx_flops_driving {net gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[btx_is_flop $inst]} { return [list $inst] }
    if {[$inst isBlock]} continue
    set repeater [btx_is_repeater $inst]
    if {!$repeater && $gates == 0} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      lappend found {*}[btx_flops_driving [$input getNet] [expr {$repeater ? $gates : $gates - 1}]]
    }
  }
  return $found
}

proc btx_flops_loading {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[btx_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    if {[btx_is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[btx_flops_loading [$output getNet]]
        }
      }
    }
  }
  return $found
}

set capture_flops {}
set pin_flops {}
foreach name [btx_macros RM_IHPSG13_1P_512x32_c2_bm_bist] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
    if {[$iterm isOutputSignal]} {
      lappend capture_flops {*}[btx_flops_loading $net]
    } else {
      lappend pin_flops {*}[btx_flops_driving $net 1]
    }
  }
}
set capture_flops [lsort -unique $capture_flops]
set bank_flops [lsort -unique [concat $capture_flops $pin_flops]]
if {[llength $bank_flops] < 100} { error "only [llength $bank_flops] flops found at the bank pins" }

# The bank multiplexer is the logic from the capture registers to the next registers, three
# levels deep at most.
set multiplexer {}
set frontier $capture_flops
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [btx_is_flop $cell] || [$cell isBlock] || $cell in $multiplexer} continue
        lappend multiplexer $cell
        lappend next $cell
      }
    }
  }
  set frontier $next
}

set region [odb::dbRegion_create $block bank_channel]
lassign $channel x0 y0 x1 y1
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region bank_channel]
foreach inst [concat $bank_flops $multiplexer] { $group addInst $inst }
puts "bank_region: [llength $bank_flops] flops at the bank pins and [llength $multiplexer] multiplexer cells held in the channel"
