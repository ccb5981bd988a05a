# ==============================================================================
# unit_bands.tcl: placement band of each unit along the data flow
# ==============================================================================

# Each unit gets a band along the data flow: lanes beside their history
# macros, the engine, frame control and memory test at the centre of the
# lane band, the SRAM wrappers (collars and capture flops) on a strip at
# their macro's pin edge, the MCLK back end in the south band, and the
# tracker, TDM, SPI and registers in the west half of the north band, near
# their pads. The bands are kept on the block as properties, for global
# placement and for the floorplan check.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

source $::env(PROJECT_ROOT)/flow/units.tcl

# ------------------------------------------------------------------------------
# Unit areas
# ------------------------------------------------------------------------------

set unit_area [dict create]
dict for {name label} $unit {
  set master [[$block findInst $name] getMaster]
  if {![dict exists $unit_area $label]} {
    dict set unit_area $label 0.0
  }
  dict set unit_area $label [expr {[dict get $unit_area $label] \
    + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
foreach label [lsort [dict keys $unit_area]] {
  utl::report [format "Unit %-8s %9.0f um2" $label [dict get $unit_area $label]]
}

# ------------------------------------------------------------------------------
# Bands from the macro rows
# ------------------------------------------------------------------------------

proc ::macro_box_um {block dbu pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 911 "No macro matches $pattern"
}

foreach name {coef0 coef1 coef2 coef3 hist0 hist1 hist2 hist3} {
  set macro_box($name) [::macro_box_um $block $dbu "u_core/u_$name/*"]
}

set halo  20.0
set strip 40.0

set north_y0 [expr {[lindex $macro_box(hist0) 3] + $halo}]
set north_y1 [expr {[lindex $macro_box(coef0) 1] - $halo}]
set lane_y0  [expr {[lindex $macro_box(hist2) 3] + $halo}]
set lane_y1  [expr {[lindex $macro_box(hist0) 1] - $halo}]
set south_y0 [expr {[lindex $macro_box(coef2) 3] + $halo}]
set south_y1 [expr {[lindex $macro_box(hist2) 1] - $halo}]
set lane_mid [expr {($lane_y0 + $lane_y1) / 2}]

# The centre column is on the channel between the history macros and is as
# wide as its units need at the fill below. It reaches up through the
# channel between u_hist0 and u_hist1 to the north band, because the bank
# data of u_coef0 and u_coef1, the tracker and the registers draw the engine
# and frame control to the north end of the lane band.
set region_fill 0.55
set channel_x [expr {([lindex $macro_box(hist0) 2] + [lindex $macro_box(hist1) 0]) / 2}]
set centre_w  [expr {[dict get $unit_area centre] / $region_fill / ($lane_y1 - $lane_y0 - 2 * $strip)}]
set centre_x0 [expr {$channel_x - $centre_w / 2}]
set centre_x1 [expr {$channel_x + $centre_w / 2}]

set bands [dict create]
foreach index {0 1} {
  lassign $macro_box(coef$index) x0 y0 x1 y1
  dict set bands coef$index [list $x0 [expr {$y0 - $halo - $strip}] $x1 [expr {$y0 - $halo}]]
  lassign $macro_box(hist$index) x0 y0 x1 y1
  dict set bands hist$index [list $x0 [expr {$y0 - $halo - $strip}] $x1 [expr {$y0 - $halo}]]
}
foreach index {2 3} {
  lassign $macro_box(coef$index) x0 y0 x1 y1
  dict set bands coef$index [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $strip}]]
  lassign $macro_box(hist$index) x0 y0 x1 y1
  dict set bands hist$index [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $strip}]]
}
dict set bands lane0   [list $core_x0 $lane_mid $centre_x0 [expr {$lane_y1 - $strip}]]
dict set bands lane1   [list $centre_x1 $lane_mid $core_x1 [expr {$lane_y1 - $strip}]]
dict set bands lane2   [list $core_x0 [expr {$lane_y0 + $strip}] $centre_x0 $lane_mid]
dict set bands lane3   [list $centre_x1 [expr {$lane_y0 + $strip}] $core_x1 $lane_mid]
dict set bands centre  [list $centre_x0 [expr {$lane_y0 + $strip}] $centre_x1 $north_y0]
dict set bands backend [list $core_x0 [expr {$south_y0 + $strip}] $core_x1 $south_y1]
dict set bands west    [list $core_x0 $north_y0 $channel_x [expr {$north_y1 - $strip}]]

# ------------------------------------------------------------------------------
# Bands on the block
# ------------------------------------------------------------------------------

dict for {label band} $bands {
  lassign $band x0 y0 x1 y1
  odb::dbStringProperty_create $block "unit_band_$label" [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  utl::report [format "Band %-8s %8.2f %8.2f %8.2f %8.2f  fill %.2f" $label $x0 $y0 $x1 $y1 \
    [expr {[dict get $unit_area $label] / (($x1 - $x0) * ($y1 - $y0))}]]
}
