# ==============================================================================
# placed_timing.tcl: slow and fast corner timing of a placed database
# ==============================================================================
# Run as: DB=3_place.odb SDC=constraints/asrc_chip.sdc openroad -exit scripts/placed_timing.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} cells {
  {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
} sram_corner {slow_1p08V_125C fast_1p32V_m55C} {
  foreach lib $cells {
    read_liberty -corner $corner $platform/lib/$lib.lib
  }
  foreach sram $srams {
    read_liberty -corner $corner $sram_lib/${sram}_$sram_corner.lib
  }
}

read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

foreach clock {core_clk mclk tdm_bclk spi_sclk elem_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  puts "=== $clock setup slow"
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -format end
  puts "=== $clock hold fast"
  report_checks -path_delay min -corner fast -path_group $clock -group_path_count 3 -format end
}
puts "=== all groups"
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_tns -max
report_worst_slack -max
report_worst_slack -min
puts "=== worst core_clk path"
report_checks -path_delay max -corner slow -path_group core_clk -format full -fields {fanout cap slew} -digits 3
