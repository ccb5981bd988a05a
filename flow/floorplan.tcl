# ==============================================================================
# floorplan.tcl: SRAM rows, keep-outs and scan flop swap
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

# ------------------------------------------------------------------------------
# SRAMs by name
# ------------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_(coef|hist)([0-3])} [$inst getName] -> kind index]} {
    dict set macros $kind$index $inst
  }
}
foreach name {coef0 coef1 coef2 coef3 hist0 hist1 hist2 hist3} {
  if {![dict exists $macros $name]} {
    utl::error FLW 901 "SRAM u_$name not found"
  }
}

set coef_master [[dict get $macros coef0] getMaster]
set hist_master [[dict get $macros hist0] getMaster]
set coef_w [expr {[$coef_master getWidth]  / double($dbu)}]
set coef_h [expr {[$coef_master getHeight] / double($dbu)}]
set hist_w [expr {[$hist_master getWidth]  / double($dbu)}]
set hist_h [expr {[$hist_master getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Four rows from north to south with every pin edge facing the logic. The
# outer rows sit on the core edge with 40 um between their macros; the
# inner rows leave a 130 um channel for the bank data. The height left by
# the macros is shared out by the cell area of the units in each band: the
# lanes and the engine, the MCLK back end, and the west units.
set coef_gap    40.0
set hist_gap    130.0
set free_height [expr {$core_h - 2 * $coef_h - 2 * $hist_h}]
set lane_band   [expr {0.40 * $free_height}]
set south_band  [expr {0.36 * $free_height}]
set north_band  [expr {$free_height - $lane_band - $south_band}]

set coef_x0 [expr {$core_x0 + ($core_w - 2 * $coef_w - $coef_gap) / 2}]
set coef_x1 [expr {$coef_x0 + $coef_w + $coef_gap}]
set hist_x0 [expr {$core_x0 + ($core_w - 2 * $hist_w - $hist_gap) / 2}]
set hist_x1 [expr {$hist_x0 + $hist_w + $hist_gap}]

set row1_y [expr {$core_y1 - $coef_h}]
set row2_y [expr {$row1_y - $north_band - $hist_h}]
set row3_y [expr {$core_y0 + $coef_h + $south_band}]
set row4_y $core_y0

set plan [list \
  coef0 $coef_x0 $row1_y R0 \
  coef1 $coef_x1 $row1_y R0 \
  hist0 $hist_x0 $row2_y R0 \
  hist1 $hist_x1 $row2_y R0 \
  hist2 $hist_x0 $row3_y MX \
  hist3 $hist_x1 $row3_y MX \
  coef2 $coef_x0 $row4_y MX \
  coef3 $coef_x1 $row4_y MX]

# Origins snap to the site and row grid of the core, the eastern macros
# away from their neighbours so that no gap shrinks.
set site_width 0.48
set row_height 3.78
foreach {name x y orientation} $plan {
  if {$name in {coef1 coef3 hist1 hist3}} {
    set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  } else {
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  }
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  set inst [dict get $macros $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::report [format "SRAM u_%s at %.2f %.2f %s" $name $x $y $orientation]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# A 20 um placement keep-out around each SRAM, clipped to the core.
set halo [expr {round(20.0 * $dbu)}]
dict for {name inst} $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Flops become sg13g2_sdfrbp here, ahead of the power grid, because
# scan_replace stops on a database that already holds the grid.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

# ------------------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/unit_bands.tcl
