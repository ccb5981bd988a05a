# ==============================================================================
# post_cts.tcl: late SRAM branches and repair after the clock tree
# ==============================================================================

# Port budgets count from the built tree, so the SDC is read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/asrc_chip.sdc

# ------------------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------------------

# Each SRAM and the flops at its DOUT pins move onto a branch about 0.7 ns
# later than the registers that drive the SRAM inputs, which covers the
# macro's 0.8 to 1.0 ns input hold at the slow corner. A delay cell feeds
# one clock buffer for each leaf net of the branch, so the clock pins keep a
# sharp edge.
set delay_cell  sg13g2_dlygate4sd3_1
set branch_cell sg13g2_buf_4
set branch_count 0

foreach wrapper {u_coef0 u_coef1 u_coef2 u_coef3 u_hist0 u_hist1 u_hist2 u_hist3} {
  set macro_pins [get_pins -of_objects [get_cells u_core/$wrapper/u_macro] -filter "is_clock"]
  set capture_pins [get_pins -of_objects [get_cells u_core/$wrapper/*dout_q*] -filter "is_clock"]
  if {[llength $macro_pins] == 0 || [llength $capture_pins] == 0} {
    utl::error FLW 911 "no clock pins found for $wrapper"
  }

  # Clock pins of the macro and of its capture flops, by leaf net
  set loads [dict create]
  foreach pin [concat $macro_pins $capture_pins] {
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }

  dict for {net pins} $loads {
    set name sram_branch_$branch_count
    insert_buffer -load_pins $pins -buffer_cell $branch_cell \
      -buffer_name ${name}_buffer -net_name ${name}_net
    # The buffer takes a numbered name in the loads' module
    set branch_net [get_nets -of_objects [lindex $pins 0]]
    set buffer [get_cells -of_objects [get_pins -of_objects $branch_net -filter "direction == output"] -filter "ref_name == $branch_cell"]
    insert_buffer -load_pins [get_pins -of_objects $buffer -filter "direction == input"] \
      -buffer_cell $delay_cell -buffer_name ${name}_delay -net_name ${name}_delay_net
    incr branch_count
  }
}
utl::report "SRAM clock branches: $branch_count"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
