# ==============================================================================
# handoff_views.tcl: hand-off parasitics, netlist and mode constraints
# ==============================================================================
# Run as: DB=6_final.odb OUT=build/handoff VIEW=parasitics|func|shift|mbist
#         openroad -exit -no_splash scripts/handoff_views.tcl
# Each mode is written in a session of its own, because a session cannot
# unload an SDC once read.

foreach name {DB OUT VIEW FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts stderr "handoff_views: $name is not set"
    exit 2
  }
}
set view $::env(VIEW)
if {$view ni {parasitics func shift mbist}} {
  puts stderr "handoff_views: VIEW is parasitics, func, shift or mbist, not $view"
  exit 2
}
set out $::env(OUT)
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ------------------------------------------------------------------------------
# Parasitics and netlist
# ------------------------------------------------------------------------------

if {$view eq "parasitics"} {
  read_db $::env(DB)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/asrc_chip_typ.spef

  # Sign-off extracts once and times "slow with max RC, fast with min RC,
  # typical" ('signoff help timing'). Its slow and fast SPEF carry C_UNIT
  # 1.12 PF and 0.88 PF with R_UNIT 1 OHM, so capacitance alone is scaled
  # here. Each adjust_rc scales the extracted values, not the last result.
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/asrc_chip_slow.spef

  adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
  write_spef $out/asrc_chip_fast.spef

  # The netlist keeps the antenna diodes, which the flow's 6_final.v drops.
  # The SPEF lists their pins, and a net that misses one is read with a
  # broken RC tree.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP COVER PAD_SPACER} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/asrc_chip.v
  exit 0
}

# ------------------------------------------------------------------------------
# Mode constraints
# ------------------------------------------------------------------------------

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(DB)

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/asrc_chip.sdc"}]
set ::SIGNOFF_MODE $view
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $out/asrc_chip_$view.sdc
