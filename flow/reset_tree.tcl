# ==============================================================================
# reset_tree.tcl: buffered distribution of each domain reset
# ==============================================================================

# Each domain reset leaves its reset synchronizer through the test-mode
# bypass gate and reaches thousands of flops. Left to repair_design it became
# a chain of small fanout buffers nine deep, which missed recovery by 0.8 ns
# at the slow corner. Here the placed sinks are split in halves along the
# longer side until eight or fewer remain in a group, and every group gets a
# buffer at its centre, level by level up to one root buffer at the source.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set min_sinks   64
set group_size  8
set leaf_master [$db findMaster sg13g2_buf_4]
set tree_master [$db findMaster sg13g2_buf_16]

# ------------------------------------------------------------------------------
# Groups by recursive halving
# ------------------------------------------------------------------------------

# Items are {x y iterm}; the result is a list of groups of items.
proc ::reset_groups {items group_size} {
  if {[llength $items] <= $group_size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [::reset_groups [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
                 [::reset_groups [lrange $sorted $half end] $group_size]]
}

proc ::iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

set reset_nets {}
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      incr sinks
    }
  }
  if {$sinks >= $min_sinks && [$net getFirstOutput] ne "NULL"} {
    lappend reset_nets $net
  }
}

foreach net $reset_nets {
  set net_name [$net getName]
  set tag      [string map {/ _ . _ [ _ ] _ \\ {}} $net_name]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [::iterm_xy $iterm] [list $iterm]]
    }
  }
  set sink_count [llength $items]

  set level 0
  set count 0
  while {[llength $items] > $group_size} {
    set master [expr {$level == 0 ? $leaf_master : $tree_master}]
    set next {}
    foreach group [::reset_groups $items $group_size] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      set buffer [odb::dbInst_create $block $master "reset_tree_${tag}_${level}_$count"]
      set output [odb::dbNet_create $block "reset_tree_${tag}_${level}_${count}_net"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $output
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set items $next
    incr level
  }

  # One root buffer beside the source drives the top level
  lassign [::iterm_xy [$net getFirstOutput]] x y
  set root [odb::dbInst_create $block $tree_master "reset_tree_${tag}_root"]
  set root_net [odb::dbNet_create $block "reset_tree_${tag}_root_net"]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm X] connect $root_net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $net
  utl::report "Reset tree of $net_name: $sink_count sinks, $count buffers in $level levels and a root"
}

global_connect
