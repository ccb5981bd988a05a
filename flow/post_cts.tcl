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

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
