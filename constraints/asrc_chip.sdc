# ==============================================================================
# asrc_chip.sdc: clocks, port budgets and exceptions by mode
# ==============================================================================

# The mode comes from SIGNOFF_MODE (func, shift, mbist). Without it the SDC
# gives the implementation view: func clocks with scan_en and the MBIST run
# register free, so that shift and march paths are repaired as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode impl
}
if {$mode ni {func shift mbist impl}} {
  error "asrc_chip.sdc: unknown mode $mode"
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set tree_built 1
} else {
  set tree_built 0
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.695
}
set mclk_period 40.69
set bclk_period 40.69
set sclk_period 100.0

# Tester budget for every pad in shift mode
set shift_budget 12.0

create_clock -name core_clk -period $core_period [get_ports core_clk]

if {$mode ne "shift"} {
  create_clock -name mclk     -period $mclk_period [get_ports mclk]
  create_clock -name tdm_bclk -period $bclk_period [get_ports tdm_bclk]
  create_clock -name spi_sclk -period $sclk_period [get_ports spi_sclk]

  # Forwarded MCLK at the element clock pad
  create_generated_clock -name elem_clk -source [get_ports mclk] -divide_by 1 \
    [get_ports elem_clk]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode capture in the implementation view. Once the tree is built a
# second clock on the core_clk pad follows the test clock muxes, so that hold
# between the functional trees, which a capture cycle exercises, is repaired
# with everything else. The functional core_clk stops at the test inputs.
set scan_period 40.0
set capture_view [expr {$mode eq "impl" && $tree_built}]
if {$capture_view} {
  create_clock -name scan_clk -period $scan_period -add [get_ports core_clk]
  set_propagated_clock [get_clocks scan_clk]
}

# Setup 3% of the period rounded up to the picosecond, hold 50 ps
set periods [dict create core_clk $core_period mclk $mclk_period tdm_bclk $bclk_period \
  spi_sclk $sclk_period elem_clk $mclk_period scan_clk $scan_period]
foreach clock [get_clocks *] {
  set period [dict get $periods [get_name $clock]]
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] $clock
  set_clock_uncertainty -hold  0.05 $clock
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The MBIST run register keeps its RTL name run_q, with the hierarchy
# flattened into it. Synthesis names it after the busy output where the two
# are one net.
set run_q_cell {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *u_mbist*] {
  if {[regexp {u_mbist[./]run_q\$} [get_full_name $cell]]} {
    set run_q_cell $cell
  } elseif {$run_q_cell eq "" && [regexp {u_mbist[./]busy\$} [get_full_name $cell]]} {
    set run_q_cell $cell
  }
}
if {$run_q_cell eq ""} {
  error "asrc_chip.sdc: MBIST run register not found"
}
set run_q_pins [get_pins -of_objects $run_q_cell -filter "direction == output"]

switch $mode {
  func {
    # Functional mode holds the test controls low
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable low outside shift
    set_case_analysis 0 [get_ports scan_en]
    foreach pin $run_q_pins {
      # BIST outputs of the controller are ANDed with the run register, so a
      # stopped march removes every BIST path to the SRAMs.
      set_case_analysis [expr {[get_property $pin lib_pin_name] eq "Q_N"}] $pin
    }
  }
  mbist {
    # The march runs with the functional clocks
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable low outside shift
    set_case_analysis 0 [get_ports scan_en]
    foreach pin $run_q_pins {
      # The march runs at speed, so the run register is held at 1 and the
      # BIST ports of every SRAM are timed against core_clk.
      set_case_analysis [expr {[get_property $pin lib_pin_name] ne "Q_N"}] $pin
    }
  }
  shift {
    # Test clock muxes select core_clk for every register in test mode.
    # scan_en stays free, so that both shift and capture cycles are timed.
    set_case_analysis 1 [get_ports test_mode]
  }
  impl {
    if {!$capture_view} {
      # test_mode is held low before the tree is built, because a free
      # select would carry the 8.695 ns core_clk into the MCLK, BCLK and
      # SCLK domains.
      set_case_analysis 0 [get_ports test_mode]
    }
  }
}

# The test clock muxes pass one clock in each mode. Their other input is
# cut as well as held by case analysis, since check_setup counts a clock
# through a mux select that is held constant.
set clock_muxes [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clk_mux*u_cell]
if {$mode eq "shift"} {
  # Functional clocks are deselected in test mode
  set_disable_timing -from A0 -to X $clock_muxes
} elseif {$capture_view} {
  # Read again after the tree in the flow's session, the SDC first lifts the
  # holds that the view before the tree put on the test path.
  unset_case_analysis [get_ports test_mode]
  unset_disable_timing -from A1 -to X $clock_muxes
  # Only the capture clock passes the test inputs
  set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins -of_objects $clock_muxes -filter "lib_pin_name == A1"]
  # Test mode and functional mode never run together
  set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk mclk tdm_bclk spi_sclk elem_clk}]
  # Chain ends of these domains reach the element pads only in test mode,
  # where scan_clk times them
  set_false_path -from [get_clocks {core_clk tdm_bclk spi_sclk}] -to [get_clocks elem_clk]
  # Lockup latches carry shift data only, which scan_clk times
  set_false_path -from [get_clocks {core_clk mclk tdm_bclk spi_sclk}] \
    -through [get_pins -of_objects [get_cells scan_lockup_*] -filter "direction == output"]
  # With both corners in one session the forwarded clock's latency mixes
  # them, so element output hold is judged per corner at sign-off instead.
  set_false_path -hold -to [get_ports {elem_out[*]}]
} else {
  # core_clk reaches the MCLK, BCLK and SCLK domains only in test mode
  set_disable_timing -from A1 -to X $clock_muxes
}

# ------------------------------------------------------------------------------
# Loads and drivers
# ------------------------------------------------------------------------------

set_load 10.0 [all_outputs]

# Board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ------------------------------------------------------------------------------
# TDM interface
# ------------------------------------------------------------------------------

set tdm_inputs [get_ports {tdm_fsync tdm_sdata}]

# The source launches on the falling edge of BCLK and settles within 16 ns,
# and the chip samples on the rising edge. The maximum is given against the
# rising edge, half a period later, and the 2 ns minimum against the rising
# edge itself.
if {$mode ne "shift"} {
  set_input_delay -clock tdm_bclk -max 36.345 $tdm_inputs
  set_input_delay -clock tdm_bclk -min 2.0 $tdm_inputs
}

# ------------------------------------------------------------------------------
# SPI interface
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  set miso_budget $shift_budget
} else {
  set miso_budget 50.0
  # Mode 0: the master changes MOSI on the falling edge of SCLK, so its 45 ns
  # count from half a period before the sampling rising edge.
  set_input_delay  -clock spi_sclk -max 95.0 [get_ports spi_mosi]
  set_input_delay  -clock spi_sclk -min 0.0  [get_ports spi_mosi]
  set_output_delay -clock spi_sclk -max $miso_budget [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]
}

# spi_csn resets the SPI shift logic asynchronously and is released while
# SCLK is idle, so its paths are bounded instead of timed to a clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports spi_csn]
# The MISO enable follows spi_csn. A bound to an output counts the port's
# output delay against it, so that budget is added to leave the enable the
# same 10 ns as the rest.
set_max_delay [expr {10.0 + $miso_budget}] -ignore_clock_latency \
  -from [get_ports spi_csn] -to [get_ports spi_miso]
# No hold relation to any clock
set_false_path -hold -from [get_ports spi_csn]

# ------------------------------------------------------------------------------
# Element outputs
# ------------------------------------------------------------------------------

set element_ports [get_ports {elem_out[*]}]

if {$mode ne "shift"} {
  set_output_delay -clock elem_clk -max 18.0 $element_ports
  set_output_delay -clock elem_clk -min 0.0  $element_ports
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set scan_inputs [get_ports {elem_out[16] elem_out[17] elem_out[18] elem_out[19]
                            elem_out[20] elem_out[21] elem_out[22] elem_out[23]}]

# The tester drives scan data 1 ns after the core_clk edge. Outside shift
# mode the element ports, inouts by declaration, get a 2 ns arrival.
if {$mode eq "shift"} {
  set_input_delay -clock core_clk -max $shift_budget $element_ports
  set_input_delay -clock core_clk -min 1.0 $element_ports
} else {
  set_input_delay -clock core_clk -max 2.0 $element_ports
  set_input_delay -clock core_clk -min 2.0 $element_ports
  # Outside shift mode elem_out[23:16] read the element outputs back into
  # the first scan flop of each chain while scan_en is low. The 10 pF board
  # edge alone takes about 10 ns, so the readback is bounded, not timed in
  # one core_clk period.
  set_max_delay 30.0 -from $scan_inputs
}

# Every pad is timed against core_clk in shift mode, where all registers
# run from it. The tester changes scan_en between cycles.
if {$mode eq "shift"} {
  set_input_delay  -clock core_clk -max $shift_budget [get_ports scan_en]
  set_input_delay  -clock core_clk -min 1.0  [get_ports scan_en]
  set shift_inputs [get_ports {mclk tdm_bclk spi_sclk tdm_fsync tdm_sdata spi_mosi}]
  set_input_delay  -clock core_clk -max $shift_budget $shift_inputs
  set_input_delay  -clock core_clk -min 1.0  $shift_inputs
  set shift_outputs [get_ports {elem_out[*] elem_clk spi_miso}]
  set_output_delay -clock core_clk -max $shift_budget $shift_outputs
  set_output_delay -clock core_clk -min 0.0  $shift_outputs
}

# The implementation view leaves scan_en free and times it as a tester
# input on core_clk, so that its scan and clock gate enables are repaired.
if {$mode eq "impl"} {
  set_input_delay -clock core_clk -max 2.0 [get_ports scan_en]
  set_input_delay -clock core_clk -min 2.0 [get_ports scan_en]
  # scan_en changes only between 40 ns shift cycles, so its tree gets four
  # core_clk periods to settle in every domain
  set_max_delay [expr {4 * $core_period}] -from [get_ports scan_en]
}

# The capture view times the tester's data inputs against scan_clk for hold,
# so that their 1 ns hold in shift mode is repaired by delay at the input
# pads rather than left to the clock insertion delay. Their setup is judged
# in shift mode itself, since the 30 ns readback bound on the element ports
# would otherwise hold scan data to it as well.
# The block comes after every other input delay on these ports, because
# one set without -add_delay would remove the scan_clk arrival.
if {$capture_view} {
  set tester_inputs [get_ports {tdm_fsync tdm_sdata spi_mosi scan_en elem_out[16] elem_out[17]
                                elem_out[18] elem_out[19] elem_out[20] elem_out[21]
                                elem_out[22] elem_out[23]}]
  set_input_delay -clock scan_clk -min 1.0 -add_delay $tester_inputs
}

# ------------------------------------------------------------------------------
# Reset and test controls
# ------------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through reset_sync in each
# domain, so only a bound is kept on its paths.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Status outputs
# ------------------------------------------------------------------------------

# lock, irq and mute are asynchronous status for the board, so their delay is
# bounded instead of timed to a clock.
set status_ports [get_ports {lock irq mute}]
set_max_delay 20.0 -ignore_clock_latency -to $status_ports
# No hold relation to any clock at the board
set_false_path -hold -to $status_ports

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Every crossing is a held word behind a synchronized toggle, a synchronizer
# or static configuration. The SPI read word is loaded during the eight
# turnaround cycles, long after the core has written it.
if {$mode ne "shift"} {
  foreach {source destination} {
    tdm_bclk core_clk
    tdm_bclk mclk
    mclk     core_clk
    core_clk mclk
    spi_sclk core_clk
    core_clk spi_sclk
    core_clk tdm_bclk
  } {
    set bound [expr {min([get_property [get_clocks $source] period],
                         [get_property [get_clocks $destination] period])}]
    # Asynchronous pair, bounded by the shorter period so that held data
    # settles before the two-flop synchronizer releases it
    set_max_delay $bound -ignore_clock_latency \
      -from [get_clocks $source] -to [get_clocks $destination]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks $source] -to [get_clocks $destination]
  }

  # Ratio, loop gains and fixed-ratio mode change only while the MCLK domain
  # is held in soft reset, which it leaves through its reset synchronizer at
  # least two MCLK cycles after the write, so these words are bounded by one
  # MCLK period rather than by the core_clk period of the other crossings.
  # The flow's view takes the bound once the tree is built, because the scan
  # flop swap after the floorplan replaces the registers it names.
  if {$mode ne "impl" || $tree_built} {
    set static_words {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" *u_regs*] {
      if {[regexp {u_regs[./](ratio|loop_config|ctrl_q\\?\[4\\?\])} [get_full_name $cell]]} {
        lappend static_words $cell
      }
    }
    if {[llength $static_words] != 41} {
      error "asrc_chip.sdc: [llength $static_words] static configuration registers found, 41 expected"
    }
    set_max_delay $mclk_period -ignore_clock_latency -from $static_words -to [get_clocks mclk]
  }
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
