# TRUNK CLONES
source flow/trunk_clones.tcl

# TREE FANOUT
# Under a small gated tree whose clusters lie close together the tree builder adds no middle level,
# so one root can drive more leaf buffers than the kit's fanout limit of 8. Such loads are split by
# position into even groups, each behind a new sg13g2_buf_8. A second pass catches a root that
# then has more than 8 groups.
set block [ord::get_db_block]
set fanout_limit 8
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach pass {0 1} {
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(clkbuf_|clk_(sample|fabric)_trunk_)} [$inst getName]] && ![string match sg13g2_slgcp_* $cell]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm] }
      }
      if {[llength $loads] <= $fanout_limit} continue
      set loads [lmap entry [lsort -integer -index 0 $loads] { lindex $entry 1 }]
      set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
      set size [expr {int(ceil([llength $loads] / double($groups)))}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split]
        set inner [odb::dbNet_create $block clknet_split_$split]
        $inner setSigType [$net getSigType]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          $iterm disconnect
          $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr split
      }
      puts "post_cts: [$inst getName] drove [llength $loads] loads, now $groups split buffers"
    }
  }
}

# REGISTERS ON BRANCH NETS
# The tree builder can hang a register on a branch net beside the leaf buffers that the net feeds,
# hundreds of microns from its driver. In run r28 one such register saw a 172 ps clock slew at the
# typical corner, over sign-off's 150 ps. Each register on a net that also feeds tree buffers gets
# a sg13g2_buf_4 of its own beside it, which also puts it at the depth of the leaves.
set register_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set register_leaves 0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clk_(sample|fabric)_trunk_)} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp_* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    set buffer [odb::dbInst_create $block $register_leaf_master clkbuf_register_$register_leaves]
    set inner [odb::dbNet_create $block clknet_register_$register_leaves]
    $inner setSigType [$net getSigType]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr register_leaves
  }
}
puts "post_cts: $register_leaves registers on branch nets given a leaf buffer"

# LEAF BUFFERS
# A leaf buffer drives at most eight registers, mostly within 60 um. sg13g2_buf_4 drives that at
# half the internal energy of sg13g2_buf_8 and with less than half its input capacitance, and the
# leaves drew about half of the clock network's power in release 2.1 (run r24). A leaf that also
# clocks a gate or a macro keeps sg13g2_buf_8, because the tree builder gives such a pin a leaf net
# of up to 1.3 mm, and so does a leaf whose registers spread over more than leaf_span_um.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaf_span_um 150
set dbu [$block getDbUnitsPerMicron]
set leaves 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set box [$net getTermBBox]
  set small [expr {[$box dx] + [$box dy] <= $leaf_span_um * $dbu}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} { set small 0 }
  }
  if {$small} {
    $inst swapMaster $leaf_master
    incr leaves
  } else {
    incr kept
  }
}
puts "post_cts: $leaves leaf buffers to sg13g2_buf_4, $kept kept"

# TREE BALANCE
# Gated branches are balanced on the propagated tree before the constraints are read again, so that
# the port budgets count from the final mean arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BTX_SDC)
estimate_parasitics -placement

repair_timing_helper

# STAGE BALANCE
# Repair at zero margin leaves the weak arithmetic stages at their first slack, and the stage
# balance asks for every stage within 1.5 ns of the worst. A setup pass in the functional mode,
# with the test controls held as sign-off holds them, raises the data paths towards the margin.
# With the scan enable free its unbuffered paths would keep the worst slack and take every pass.
# The pass only sizes and swaps, because with buffering it strung rebuffer chains of up to 48
# cells on side paths that it could not close, and those slowed the stages beside them (run r08).
set ::SIGNOFF_MODE func
source $::env(BTX_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(BTX_STAGE_MARGIN) -repair_tns 100 -skip_buffering -match_cell_footprint -verbose
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(BTX_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLY CONNECTIONS
global_connect
