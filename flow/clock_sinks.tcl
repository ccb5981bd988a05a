# ==============================================================================
# clock_sinks.tcl: a buffer of its own for each slow clock pin
# ==============================================================================

# The tree builder leaves some registers on upper levels of its trees, so
# their edges reach 0.15 to 0.26 ns where a leaf gives 0.05 to 0.1 ns. Each
# register clock pin whose estimated edge at the slow corner is above the
# limit below gets a buffer beside it, which adds about 0.1 ns of latency to
# that pin alone. The SRAM clock pins are left as they are: a buffer there
# made them late instead of early and broke the SRAM input hold by 0.5 ns.

set slew_limit  0.12
set sink_buffer sg13g2_buf_8
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

estimate_parasitics -placement

set sinks [all_registers -clock_pins]
set count 0
foreach pin $sinks {
  if {[get_property $pin slew_max_rise] <= $slew_limit} {
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $sink_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clock_sink_$count -net_name clock_sink_net_$count
  incr count
}
utl::report "Clock sinks: $count pins over $slew_limit ns got a buffer"
