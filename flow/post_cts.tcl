# ==============================================================================
# post_cts.tcl: timing repair on the built clock tree
# ==============================================================================

# Port budgets count from the built tree, so the SDC is read again with
# propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/asrc_chip.sdc

# ------------------------------------------------------------------------------
# Clock pads, clock gates, multiplexer inputs, wide nets, long wires and slow
# clock pins
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl
set pad_count [buffer_clock_pads clock_pad]
utl::report "Clock pads: $pad_count buffers beside clock pads"
set gate_count [gates_off_sram_leaves clock_gate_feed]
utl::report "Clock gates: $gate_count moved off SRAM leaves"

set mux_count [shorten_mux_inputs 100 {tdm_bclk spi_sclk} 600]
utl::report "Clock multiplexers: $mux_count inputs moved up their branch"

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

# The setup repair strings buffers in series on a side branch while it
# repairs the branch beside it. In a trial it left 28 buf_1 cells between
# the TDM frame start and the bit counter, 3.3 ns at the slow corner, and
# that path then missed setup by 0.84 ns. Each such buffer whose input is
# the only load of another one is removed, and the repair runs again.
set series {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} continue
  if {[llength [$net getITerms]] != 2} continue
  set driver [output_iterm $net]
  if {$driver ne "" && [regexp {(^|/)rebuffer\d+$} [[$driver getInst] getName]]} {
    lappend series [$inst getName]
  }
}
utl::report "Setup repair: [llength $series] buffers in series removed"
if {[llength $series] > 0} {
  remove_buffers {*}$series
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
