# ==============================================================================
# floorplan_size.tcl: square core and die from the synthesized area
# ==============================================================================

# The core holds cells and macros at CORE_TARGET_UTILIZATION. Flops count at
# the area of their scan twins, which replace them later in this stage, and
# synthesis buffers count as nothing since REMOVE_ABC_BUFFERS drops them.
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set coef_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {u_coef[0-3]} [$inst getName]] && [$master isBlock]} {
    set coef_width [expr {[$master getWidth] / double($dbu)}]
  }
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_buf_* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set ideal_side  [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# The outer SRAM rows need two coefficient macros, the 40 um between them and
# a 20 um keep-out at each end.
set row_side    [expr {2 * $coef_width + 40.0 + 2 * 20.0}]
if {$row_side > $ideal_side} {
  utl::warn FLW 902 [format "Core side %.1f um raised to the SRAM row width %.1f um" \
    $ideal_side $row_side]
  set ideal_side $row_side
}
set site_width  0.48
set row_pair    7.56
set core_width  [expr {ceil($ideal_side / $site_width) * $site_width}]
set core_height [expr {ceil($ideal_side / $row_pair) * $row_pair}]

# Seal ring and bond pad offset (140 um), pad depth (180 um), and a channel
# for the core ring and the pad nets, on a 30.24 um step that is a multiple
# of both the site width and the row height.
set margin   393.12
set die_side [expr {max($core_width, $core_height) + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, side %.1f um at %.0f%%" \
  $cell_area $macro_area $ideal_side $::env(CORE_TARGET_UTILIZATION)]
utl::report "Floorplan: core $::env(CORE_AREA), die $::env(DIE_AREA)"
