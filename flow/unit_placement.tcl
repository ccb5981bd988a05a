# ==============================================================================
# unit_placement.tcl: start of global placement from the unit bands
# ==============================================================================

# Every cell of a unit starts at a random point of its band, and the flow's
# global placement then runs from these positions instead of from the core
# centre. The placer's own regions are not used: they count every macro of
# the core as fixed area inside each region and diverge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(PROJECT_ROOT)/flow/units.tcl

expr {srand(1)}
set bands [dict create]
dict for {name label} $unit {
  if {![dict exists $bands $label]} {
    set property [odb::dbStringProperty_find $block "unit_band_$label"]
    if {$property eq "NULL"} {
      utl::error FLW 912 "No band for unit $label"
    }
    dict set bands $label [lmap value [$property getValue] {expr {round($value * $dbu)}}]
  }
  lassign [dict get $bands $label] x0 y0 x1 y1
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x0 + int(rand() * ($x1 - $x0 - [$master getWidth]))}] \
                    [expr {$y0 + int(rand() * ($y1 - $y0 - [$master getHeight]))}]
  $inst setPlacementStatus PLACED
}

# Cells without a unit or a position yet start at the mean of their placed
# neighbours.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst isPlaced]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[$neighbour isPlaced] && [[$neighbour getMaster] isCore]} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    set core [$block getCoreArea]
    set sum_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set sum_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set count 1
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Capture flops at the SRAM pins
# ------------------------------------------------------------------------------

# Each capture flop is fixed in the first rows outside its macro's keep-out,
# centred on the DOUT pin that drives it and staggered over three rows so
# that neighbours never overlap. The read data then crosses only the
# keep-out, whatever global placement does with the rest of the wrapper.
set row_count 3
set site_width [expr {round(0.48 * $dbu)}]
set capture [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_core/u_(coef|hist)[0-3]/[ab]?_?dout_q} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    utl::error FLW 913 "Capture flop [$inst getName] has no SRAM pin on its D input"
  }
  set pin_box [$pin getBBox]
  dict lappend capture [[$pin getInst] getName] [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
}

dict for {macro_name flops} $capture {
  set macro [$block findInst $macro_name]
  set box   [$macro getBBox]
  set halo  [expr {round(20.0 * $dbu)}]

  # Rows nearest the pin edge, outside the keep-out
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} {
      continue
    }
    if {[$macro getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {[$macro getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows {}
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$row_count - 1}]] {
    lappend rows [lindex $candidate 1]
  }

  set next_free [lrepeat $row_count -1]
  set index 0
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x inst
    set row_index [expr {$index % $row_count}]
    set row       [lindex $rows $row_index]
    set row_box   [$row getBBox]
    set width     [[$inst getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    set x [expr {max($x, [lindex $next_free $row_index])}]
    lset next_free $row_index [expr {$x + $width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::report "Capture flops of $macro_name: [llength $flops] in [llength $rows] rows"
}

# ------------------------------------------------------------------------------
# Coefficient broadcast at the lane band centre
# ------------------------------------------------------------------------------

# The engine reads banks in both outer macro rows, so its bank nets keep their
# length wherever it sits between the north row and the lanes, and its nets
# to the register bank and the tracker drew it north of its band. The
# registers that broadcast the coefficient to every lane are held at the
# centre of the four lanes during global placement, on the axis of the
# channel between the history macros, and are released for legalization
# afterwards.
set lane_count [llength [lsort -unique [lmap inst [$block getInsts] {
  if {![regexp {^u_core/g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
    continue
  }
  set lane
}]]]

set broadcast {}
foreach inst [$block getInsts] {
  if {![string match "u_core/u_coef_engine/*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set lanes {}
    foreach load [$net getITerms] {
      if {[regexp {^u_core/g_lane\\\[([0-9]+)\\\]\.} [[$load getInst] getName] -> lane]} {
        lappend lanes $lane
      }
    }
    if {[llength [lsort -unique $lanes]] == $lane_count} {
      lappend broadcast $inst
      break
    }
  }
}
if {[llength $broadcast] == 0} {
  utl::error FLW 915 "No coefficient register drives every lane"
}

foreach name {hist0 hist1 hist2} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_core/u_$name/*" [$inst getName]]} {
      set hist_box($name) [$inst getBBox]
    }
  }
}
set centre_x [expr {([$hist_box(hist0) xMax] + [$hist_box(hist1) xMin]) / 2}]
set centre_y [expr {([$hist_box(hist2) yMax] + [$hist_box(hist0) yMin]) / 2}]

set per_row    10
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set width      [[[lindex $broadcast 0] getMaster] getWidth]
set row_total  [expr {([llength $broadcast] + $per_row - 1) / $per_row}]
set index 0
foreach inst $broadcast {
  set column [expr {$index % $per_row}]
  set row    [expr {$index / $per_row}]
  $inst setLocation [expr {$centre_x + ($column - $per_row / 2) * $width}] \
                    [expr {$centre_y + ($row - $row_total / 2) * $row_height}]
  $inst setPlacementStatus FIRM
  incr index
}
set ::unit_broadcast $broadcast
utl::report "Coefficient broadcast: [llength $broadcast] registers held at\
  [format "%.1f %.1f" [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] for $lane_count lanes"

# ------------------------------------------------------------------------------
# Start from the bands
# ------------------------------------------------------------------------------

# The flow's call asks for an initial placement from the core centre, which
# would undo the start above. The call keeps its other settings and skips
# that step.
rename global_placement ::unit_global_placement
proc ::global_placement {args} {
  set index [lsearch -exact $args -force_center_initial_place]
  if {$index >= 0} {
    set args [lreplace $args $index $index]
  }
  ::unit_global_placement -skip_initial_place {*}$args
  foreach inst $::unit_broadcast {
    $inst setPlacementStatus PLACED
  }
}
