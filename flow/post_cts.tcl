# ==============================================================================
# post_cts.tcl: timing repair on the built clock tree
# ==============================================================================

# Port budgets count from the built tree, so the SDC is read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/asrc_chip.sdc

# ------------------------------------------------------------------------------
# Clock pins with slow edges
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
estimate_parasitics -placement
set sink_count [buffer_clock_sinks 0.12 clock_sink]
utl::report "Clock sinks: $sink_count pins over 0.12 ns got a buffer"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
