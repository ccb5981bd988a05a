# ==============================================================================
# clock_sinks.tcl: a buffer of its own for each slow clock pin
# ==============================================================================

# The tree builder leaves some registers on upper levels of its trees, so
# their edges reach 0.15 to 0.26 ns where a leaf gives 0.05 to 0.1 ns. Each
# register clock pin whose edge at the slow corner is above the limit gets a
# buffer beside it, which adds about 0.1 ns of latency to that pin alone.
# The caller sets the parasitics first.
#
# all_registers also returns the SRAMs' functional clock pins (A_CLK, B_CLK),
# so a slow one gets a buffer too, while its BIST clock pin stays on the leaf
# net. In run R7 nine of the twelve had a buffer, and the SRAM clock pins
# still led the registers by 0.92 ns.
# In run R4 the script also took every SRAM clock pin by name, BIST clocks
# included, and the SRAM clocks came 0.25 ns after the registers that drive
# the SRAM inputs, which broke their input hold by 0.5 ns.

proc buffer_clock_sinks {slew_limit name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $slew_limit} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list $x $y] \
      -buffer_name ${name}_$count -net_name ${name}_net_$count
    incr count
  }
  return $count
}
