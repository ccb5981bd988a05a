# ==============================================================================
# stage_timing.tcl: one corner's timing of a database after the clock tree
# ==============================================================================
# Run as: DB=4_cts.odb CORNER=slow|typ|fast [MODE=func|shift|mbist]
#         [SPEF=file | ESTIMATE=placement|global_routing] openroad -exit scripts/stage_timing.tcl
# One corner per session, because a forwarded clock's latency mixes corners
# when several are loaded.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner   $::env(CORNER)

switch $corner {
  slow {
    set cells {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cells {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C}
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cells {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "stage_timing.tcl: unknown corner $corner"
  }
}

foreach lib $cells {
  read_liberty $platform/lib/$lib.lib
}
foreach sram $srams {
  read_liberty $sram_lib/${sram}_$sram_corner.lib
}

read_db $::env(DB)
if {[info exists ::env(MODE)]} {
  set ::SIGNOFF_MODE $::env(MODE)
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/asrc_chip.sdc
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)]} {
  estimate_parasitics -$::env(ESTIMATE)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

foreach path_delay {max min} {
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts "=== $name $path_delay $corner"
    report_checks -path_delay $path_delay -path_group $name -group_path_count 5 -format end
  }
  report_tns -$path_delay
  report_worst_slack -$path_delay
  puts "=== worst $path_delay path"
  report_checks -path_delay $path_delay -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
