# ==============================================================================
# post_cts.tcl: timing repair on the built clock tree
# ==============================================================================

# Port budgets count from the built tree, so the SDC is read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/asrc_chip.sdc

# ------------------------------------------------------------------------------
# Multiplexer inputs, wide nets, long wires and slow clock pins
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
set mux_count [shorten_mux_inputs 100]
utl::report "Clock multiplexers: $mux_count functional inputs moved up their branch"

estimate_parasitics -placement
set split_count [split_clock_fanout 8 clock_split]
utl::report "Clock fanout: $split_count buffers split nets over 8 loads"

estimate_parasitics -placement
set wire_count [buffer_long_clock_wires 400 clock_wire]
utl::report "Clock wires: $wire_count buffers on long wires to clock pins"

estimate_parasitics -placement
set sink_count [buffer_clock_sinks 0.12 clock_sink 0]
utl::report "Clock sinks: $sink_count register pins over 0.12 ns got a buffer"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
