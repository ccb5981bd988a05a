# ==============================================================================
# eco.tcl: repair round on the routed chip
# ==============================================================================
# Run by make eco: ECO_INPUT=5_route.odb ECO_OUTPUT=6_1_fill.odb ECO_WORK=dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams    {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set work     $::env(ECO_WORK)
file mkdir $work

# The detailed router's result depends on the thread count, so it is fixed.
set_thread_count 8

# ------------------------------------------------------------------------------
# Corners and design
# ------------------------------------------------------------------------------

define_corners slow typ fast
foreach {corner cells sram_corner} {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} slow_1p08V_125C
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C}    typ_1p20V_25C
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C} fast_1p32V_m55C
} {
  foreach lib $cells {
    read_liberty -corner $corner $platform/lib/$lib.lib
  }
  foreach sram $srams {
    read_liberty -corner $corner $sram_lib/${sram}_$sram_corner.lib
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# The implementation view with the capture clock, as after the tree: the
# functional, MBIST and test mode paths together
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/asrc_chip.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# The tree builder gives its root and trunk nets a non-default rule. In run
# E10 the round's incremental global route stopped on one of them
# (GRT-0183, heap underflow in 3D maze routing, clknet_0_core_clk_in). The
# rule is taken off every net: routed wires keep the spacing they were
# routed with, and the nets that the round reroutes take the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco non-default rules taken off $ndr_nets nets"

# No new buf_1. In run R7 the round put one on a 1.1 mm coefficient engine
# net, whose routed wire came out longer than its estimate and left it at
# 0.35 pF against the cell's 0.30 pF.
set_dont_use sg13g2_buf_1

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Nets that the repair changes are estimated from their global routes, with
# the project's wire and via fit. Its corner scale (cap_scale) also scales
# the extracted capacitance, 12% over the rules' nominal at the slow corner
# and 12% under at the fast, as sign-off extracts them.
source $::env(PROJECT_ROOT)/flow/set_rc.tcl

define_process_corner -ext_model_index 0 X

proc extract_corners {stage} {
  global platform work cap_scale block
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # Each factor applies to the extracted values, not to the last adjusted ones
  dict for {corner scale} $cap_scale {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $work/${stage}_$corner.spef
    read_spef -corner $corner $work/${stage}_$corner.spef
  }
  # A factor left in place scales the next extraction as well (13.6% high
  # at every corner after the repair), so it is reset
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  # The written database carries no parasitics, as the flow's own
  foreach net [$block getNets] {
    $net destroyParasitics
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Pins that a report lists as violated, as two lists: core pins, then pads
# and ports, whose board load no repair changes
proc read_violators {file} {
  set core {}
  set board {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> pin]} continue
    if {[string first / $pin] < 0 || [string match u_pad_* $pin]} {
      lappend board $pin
    } else {
      lappend core $pin
    }
  }
  close $channel
  return [list $core $board]
}

proc count_violations {stage corner check} {
  global work
  set file $work/${stage}_${check}_$corner.rpt
  report_check_types -scenes $corner -$check -violators -max_count 1000000 > $file
  lassign [read_violators $file] core board
  return "[llength $core]+[llength $board]"
}

proc report_stage {stage} {
  global work
  foreach corner {slow typ fast} {
    puts [format "eco %-6s %-4s setup %7.3f tns %8.3f hold %7.3f tns %7.3f slew %-7s cap %-7s fanout %s" \
      $stage $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner] \
      [count_violations $stage $corner max_slew] \
      [count_violations $stage $corner max_capacitance] \
      [count_violations $stage $corner max_fanout]]
  }
  report_checks -path_delay max -scenes slow -format end -group_path_count 5 > $work/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 > $work/${stage}_hold.rpt

  # Data inputs with a narrow window, traced through both clocks
  set file $work/${stage}_inputs.rpt
  close [open $file w]
  foreach corner {slow fast} {
    foreach path_delay {max min} {
      set channel [open $file a]
      puts $channel "=== $corner $path_delay"
      close $channel
      report_checks -from [get_ports {tdm_fsync tdm_sdata spi_mosi}] -path_delay $path_delay \
        -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap} \
        -digits 3 >> $file
    }
  }
}

# Extraction rewrites every wire in the order that it walks it, and the
# detailed router reads wires so rewritten as stray pieces (123,000
# violations at 30% of its first pass in a trial). The wires are copied
# first and put back after.
set originals [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set originals [$net getName] $copy
}
extract_corners before
dict for {name copy} $originals {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
report_stage before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

# Signature of each signal net: its pins with their cell, master and place
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set pins_before [net_pins]
# Master and placement status of every cell
proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states]

# The timer counts antenna diodes as fanout, which sign-off leaves out, and
# on the route stage's database the resizer split 18 such nets with weak
# buffers, two of them in the reset tree, where recovery then fell from
# +2.79 to -1.03 ns. The diodes are therefore off their nets during the
# repair. Each diode keeps the pin nearest to it on its net, which it
# protects, so that it can follow that pin onto a net that the repair split.
set diode_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest {}
  set distance inf
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {[[$other_inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$other_inst getLocation] other_x other_y
    set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set nearest [list [$other_inst getName] [[$other getMTerm] getName]]
    }
  }
  dict set diode_nets [$inst getName] [list [$net getName] $nearest]
  $iterm disconnect
}
set pins_repair [net_pins]

# The resizer builds its trees from global routes, which on a routed net it
# derives from the wire and fails to close (RSZ-0074). Every signal wire is
# therefore set aside with its guides, and the nets are routed globally
# afresh.
set wires  [dict create]
set guides [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides [$net getName] $saved
  odb::dbWire_detach $wire
  dict set wires [$net getName] $wire
  $net clearGuides
}

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
global_route -congestion_iterations 30 -congestion_report_file $work/congestion.rpt
global_route -start_incremental
est::set_parasitics_src detailed_routing

# Legalizes new and resized cells. The cells that the repair left alone are
# held, so that they keep their places.
proc place_changed {snapshot} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]
        && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] PLACED]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# First pass on the global routes' estimates, which global routing has put
# on every net. On the extracted parasitics alone the resizer stops while
# buffering a detoured lane net (ODB-1200).
# The capacitance margin is 30%, because a 1 mm coefficient engine net that
# the first pass buffered with a buf_1 came out at 0.31 pF after routing,
# over the cell's 0.30 pF.
repair_design -slew_margin 20 -cap_margin 30 -verbose
place_changed $cells_before
global_route -end_incremental -congestion_report_file $work/congestion_design.rpt
global_route -start_incremental

# Extracted parasitics again for the nets left alone, global route estimates
# for the changed ones. With estimates on every net, hold reads 0.4 ns worse
# than extracted, mostly through the clock tree's nets.
proc estimate_changed {} {
  global pins_repair
  dict for {name terms} [net_pins] {
    if {![dict exists $pins_repair $name] || [dict get $pins_repair $name] ne $terms} {
      est::estimate_parasitic_net [get_nets $name]
    }
  }
  sta::delays_invalid
}

foreach corner [dict keys $cap_scale] {
  read_spef -corner $corner $work/before_$corner.spef
}
estimate_changed

repair_design -slew_margin 20 -cap_margin 30 -verbose

source $::env(PROJECT_ROOT)/flow/clock_sinks.tcl

# A buf_4 beside the driver of each net that a listed pin is on, clock nets
# apart. Without a name the command crashes. Buffers and nets take names of
# their own, because where a net and a buffer carry the same name the SPEF
# reader takes the net's nodes for pins of the buffer and leaves the net
# without parasitics (STA-1652).
proc buffer_drivers {names} {
  set drivers [dict create]
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {[llength $pin] != 1} {
      error "eco.tcl: pin $name not found"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] == 1 && ![sta::is_clock $pin]} {
      dict set drivers [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $drivers {
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_drive -net_name eco_drive_net \
      -net [get_full_name [get_nets -of_objects $pin]] -location [pin_location $pin]
  }
  return [dict size $drivers]
}

# A net that the resizer leaves over the slew or capacitance limit gets a
# buffer at its driver. One lane net runs round an SRAM while its fresh
# global route crosses it, so the resizer sees no violation there, and a
# long-wire buffer of its own was left at 0.32 pF against 0.30 pF.
report_check_types -scenes slow -max_slew -max_capacitance -violators -max_count 1000000 \
  > $work/slew_left.rpt
puts "eco driver buffers [buffer_drivers [lindex [read_violators $work/slew_left.rpt] 0]]"

# Register clock pins whose extracted edge is slow get a buffer of their own,
# as after the tree. Routing stretched some leaf nets of the coefficient
# engine and the TDM receiver to 0.17 to 0.23 ns at the typical corner,
# against 0.15 ns allowed. The limit below is read at the slow corner.
set sink_count [buffer_clock_sinks 0.15 eco_clock_sink]
puts "eco clock sink buffers $sink_count"
estimate_changed

# ------------------------------------------------------------------------------
# Clock latency balance
# ------------------------------------------------------------------------------

# The tree builder balances its trees on placement estimates. On the routed
# wires of run R7 the lane branches of core_clk came apart by 0.49 ns (lane 0
# at 2.27 ns, lane 2 at 2.75 ns), and registers that it left on upper levels
# of the mclk and tdm_bclk trees came 0.1 ns before the rest. A subtree whose
# earliest register is more than a window before the clock's latest register
# gets buffers ahead of it, as long as its own latest register stays 0.15
# ns (one buffer on a routed wire) before that. In run R9 the room was 0.1
# ns, and a buffer that took 0.14 ns once routed made mclk's latest register
# 0.12 ns later. The window is the specification's skew budget less 0.1 ns
# for the routing that follows, and on core_clk less 0.15 ns: with 0.25 ns
# and trunk buffers every 200 um, trial X2 ended at 0.333 ns of skew and an
# SRAM lead of 0.789 ns, and a narrower window lifts the mean register
# arrival that the lead counts from. A subtree that holds an SRAM clock pin
# or a lockup latch is never delayed, since the SRAM clocks must stay early.
#
# In shift mode the four trees hang below core_clk through the test clock
# multiplexers, and sign-off holds every port register within 1.2 ns of
# their mean arrival. In run R8 the balanced core_clk and mclk trees raised
# that mean, and the 90 spi_sclk registers came 1.245 ns before it. The
# capture clock scan_clk, which follows the same multiplexers, is therefore
# balanced last, with no register more than 0.9 ns before the mean. Its
# delay goes on the test input (A1) of a multiplexer where it can: in run R9
# it went below the spi_sclk multiplexer, so the functional SPI clock came
# 0.44 ns later too and the spi_mosi input was left with 0.005 ns of hold.
set balance_windows {core_clk 0.20 mclk 0.30 tdm_bclk 0.20}

# Late arrival of a clock at a pin at the slow corner, in ns
proc clock_arrival {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set fields [split [$path tag]]
    if {[lindex $fields 1] ne "slow" || [lindex $fields 3] ne $clock_name} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Clock input of a buffer, inverter or clock gate, else "". With a test
# input given, a clock multiplexer is passed through that input.
proc clock_input {cell {test_input ""}} {
  set master [get_property $cell ref_name]
  if {$test_input ne "" && [string match sg13g2_mux2_* $master]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == $test_input"]
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == A"]
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  return ""
}

# Delays a clock pin by at least the amount, in ns, with a chain of buffers
# beside it. Returns the buffers added.
proc delay_clock_pin {pin clock_name amount} {
  set start [clock_arrival $pin $clock_name]
  set added 0
  while {$added < 8} {
    set old_net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_clock_delay -net_name eco_clock_delay_net
    est::estimate_parasitic_net $old_net
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    incr added
    sta::find_timing_cmd 0
    if {[clock_arrival $pin $clock_name] - $start >= $amount} break
  }
  return $added
}

# Sinks of a clock, and the cells above each up to the first cell that is
# no buffer, inverter or clock gate. Returns a dict of arrival (registers
# by name), held (nodes above an SRAM, a test input or a latch), fixed
# (nodes above an SRAM or a test input), parent, children, input_pin, top
# and latest.
proc clock_subtrees {clock_name {test_input ""}} {
  sta::find_timing_cmd 0

  set arrival [dict create]
  set held [dict create]
  set fixed [dict create]
  set parent [dict create]
  set children [dict create]
  set input_pin [dict create]
  set top {}
  set latest 0

  # The SRAM BIST clock pins are no register pins, and the functional clock
  # stops at the test multiplexer inputs, so both are added by name. A
  # subtree above them is held like one above an SRAM: in trial E5 of the
  # lead step below, a leaf that held an SRAM BIST clock pin and two test
  # inputs was delayed whole, which delayed that SRAM clock and the capture
  # clock of the mclk and tdm_bclk trees with it.
  set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend sinks {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *_BIST_CLK"]
  }
  if {$test_input eq ""} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *clk_mux*u_cell] {
      lappend sinks {*}[get_pins -of_objects $cell -filter "lib_pin_name == A1"]
    }
  }

  foreach pin $sinks {
    set name [get_full_name $pin]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $ref] || [string match sg13g2_mux2_* $ref]} {
      dict set held $name 1
      dict set fixed $name 1
    } elseif {[string match sg13g2_dl* $ref]} {
      dict set held $name 1
    } else {
      set time [clock_arrival $pin $clock_name]
      if {$time eq ""} continue
      dict set arrival $name $time
      set latest [expr {max($latest, $time)}]
    }
    set node $name
    dict set input_pin $node $pin
    while {![dict exists $parent $node]} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [dict get $input_pin $node]] \
        -filter "direction == output"]
      set input ""
      if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        set input [clock_input $cell $test_input]
      }
      if {$input eq ""} {
        dict set parent $node ""
        lappend top $node
        break
      }
      set cell_name [get_full_name $cell]
      dict set parent $node $cell_name
      dict lappend children $cell_name $node
      dict set input_pin $cell_name $input
      set node $cell_name
    }
  }

  if {[dict size $arrival] == 0} {
    error "eco.tcl: $clock_name reaches no register"
  }

  foreach group {held fixed} {
    dict for {name unused} [set $group] {
      set node $name
      while {$node ne ""} {
        dict set $group $node 1
        set node [dict get $parent $node]
      }
    }
  }
  return [dict create arrival $arrival held $held fixed $fixed parent $parent \
    children $children input_pin $input_pin top $top latest $latest]
}

proc balance_clock {clock_name window {anchor latest} {test_input ""}} {
  set tree [clock_subtrees $clock_name $test_input]
  dict with tree {}

  # Earliest and latest register below each node
  set low [dict create]
  set high [dict create]
  dict for {name time} $arrival {
    set node $name
    while {$node ne ""} {
      if {![dict exists $low $node] || $time < [dict get $low $node]} {
        dict set low $node $time
      }
      if {![dict exists $high $node] || $time > [dict get $high $node]} {
        dict set high $node $time
      }
      set node [dict get $parent $node]
    }
  }

  # From the top down, delay the highest subtree that has room
  if {$anchor eq "mean"} {
    set sum 0.0
    dict for {name time} $arrival {
      set sum [expr {$sum + $time}]
    }
    set target [expr {$sum / [dict size $arrival] - $window}]
  } else {
    set target [expr {$latest - $window}]
  }
  set delayed 0
  set buffers 0
  set queue $top
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {![dict exists $low $node] || [dict get $low $node] >= $target} continue
    set need [expr {$target - [dict get $low $node]}]
    set room [expr {$latest - [dict get $high $node] - 0.02}]
    if {![dict exists $held $node] && $room >= $need + 0.15} {
      incr buffers [delay_clock_pin [dict get $input_pin $node] $clock_name $need]
      incr delayed
    } elseif {[dict exists $children $node]} {
      lappend queue {*}[dict get $children $node]
    }
  }
  puts [format "eco balance %-8s latest %.3f ns, target %.3f ns, %d subtrees delayed with %d buffers" \
    $clock_name $latest $target $delayed $buffers]
}

# A buffer takes a load off its old net and so speeds up the other subtrees
# there, hence a second pass
foreach pass {1 2} {
  dict for {clock_name window} $balance_windows {
    balance_clock $clock_name $window
  }
  balance_clock scan_clk 0.9 mean A1
}

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

# The SRAM clock pins must lead the core_clk registers by 0.8 to 1.5 ns,
# means at the slow corner, so that the SRAM input hold is met without delay
# cells. In run R11 the sink buffers on slow SRAM clock pins made the SRAM
# clocks later, and the lead ended at 0.763 ns. Where the lead is short of
# 0.9 ns (0.1 ns kept for the routing that follows), each highest subtree
# without an SRAM clock pin or a test input is delayed by the shortfall, as
# far as the latest register stays within 2.7 ns (the core_clk insertion
# budget less the same 0.1 ns). A lockup latch moves with its subtree here,
# unlike in the balance, because the whole register tree moves together.
# The arrivals carry the SDC's late derate, which the budgets leave out.
proc lead_clock {clock_name lead_target insertion_limit} {
  set late_derate 1.05
  set tree [clock_subtrees $clock_name]
  dict with tree {}

  set register_mean [expr {[::tcl::mathop::+ {*}[dict values $arrival]] \
    / [dict size $arrival] / $late_derate}]
  set sram_times {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} continue
      set time [clock_arrival $pin $clock_name]
      if {$time eq ""} {
        error "eco.tcl: $clock_name does not reach [get_full_name $pin]"
      }
      lappend sram_times $time
    }
  }
  if {[llength $sram_times] == 0} {
    error "eco.tcl: $clock_name reaches no SRAM clock pin"
  }
  set sram_mean [expr {[::tcl::mathop::+ {*}$sram_times] / [llength $sram_times] / $late_derate}]
  set lead [expr {$register_mean - $sram_mean}]
  set shift [expr {min($lead_target - $lead, $insertion_limit - $latest / $late_derate)}]

  set delayed 0
  set buffers 0
  if {$shift > 0.0} {
    set queue $top
    while {[llength $queue]} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $fixed $node]} {
        if {[dict exists $children $node]} {
          lappend queue {*}[dict get $children $node]
        }
      } elseif {[dict exists $input_pin $node]} {
        incr buffers [delay_clock_pin [dict get $input_pin $node] $clock_name \
          [expr {$shift * $late_derate}]]
        incr delayed
      }
    }
  }
  puts [format "eco lead %s SRAM mean %.3f ns, register mean %.3f ns, lead %.3f ns,\
    shift %.3f ns, %d subtrees delayed with %d buffers" \
    $clock_name $sram_mean $register_mean $lead [expr {max($shift, 0.0)}] $delayed $buffers]
}

lead_clock core_clk 0.90 2.70

# ------------------------------------------------------------------------------
# TDM input window
# ------------------------------------------------------------------------------

# The TDM inputs settle 4.345 ns before the rising edge that samples them,
# and tdm_fsync reaches the frame index increment and about 110 register
# enables through up to 17 gates. The functional input of the tdm_bclk
# multiplexer is therefore delayed, which moves every TDM register later.
# Only the input ports gain or lose by it: every crossing is bounded without
# clock latency, the functional hold at the TDM inputs keeps over 1 ns, and
# the capture clock enters the multiplexer at its test input. The delay is
# at least 0.25 ns, and as much more as lifts the worst TDM input path to
# 0.15 ns at the slow corner, up to where the latest tdm_bclk register
# would pass 2.55 ns on this estimate. In run R15 the final database read
# that register 0.06 ns earlier than the round did, against the insertion
# budget of 2.6 ns. In run R16 the fixed 0.25 ns left the TDM input path at
# -0.004 ns after routing.
proc input_setup_slack {ports} {
  set paths [find_timing_paths -from [get_ports $ports] -path_delay max -scenes slow \
    -group_path_count 1]
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

set tdm_slack [input_setup_slack {tdm_fsync tdm_sdata}]
set tdm_latest [dict get [clock_subtrees tdm_bclk] latest]
set tdm_room [expr {2.55 * 1.05 - $tdm_latest}]
set tdm_delay [expr {min(max(0.25, 0.15 - $tdm_slack), $tdm_room)}]
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == A0"]
  if {$tdm_delay > 0.0 && "tdm_bclk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    puts [format "eco tdm_bclk input slack %.3f ns, latest %.3f ns, delay %.3f ns with %d buffers" \
      $tdm_slack $tdm_latest $tdm_delay [delay_clock_pin $pin tdm_bclk $tdm_delay]]
  }
}

balance_clock scan_clk 0.9 mean A1
estimate_changed
report_stage design
# Hold takes 0.15 ns of margin, because clock nets that the sink buffers
# split are estimated here and routed later. With 0.05 ns, hold read +0.052
# ns at the fast corner before routing and -0.013 ns after it. With 0.1 ns,
# the mclk leaf of u_tracker/position_q[19] came 0.1 ns later once routed,
# and sign-off read -0.003 ns there.
repair_timing -setup -setup_margin 0.05 -hold_margin 0.15 -repair_tns 100 -verbose
report_stage setup
repair_timing -hold  -setup_margin 0.05 -hold_margin 0.15 -verbose
report_stage hold

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each diode goes back on its net before the last global routing, so that
# the guides reach it; left out, the router crossed SRAMs on Metal4 to the
# diodes and ended with 457 shorts. A diode follows its pin onto the net
# that now holds it. Put back on the old net of a split one, a diode at the
# far sink kept the driver's half at its old length, and one coefficient
# engine net doubled to 0.61 pF (-1.15 ns of setup after routing). A diode
# whose pin and net are both gone is deleted, and antenna repair after
# routing adds what is missing.
set diodes_moved 0
dict for {name item} $diode_nets {
  lassign $item net_name nearest
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$nearest ne ""} {
    lassign $nearest pin_inst pin_name
    set holder [$block findInst $pin_inst]
    if {$holder ne "NULL" && [set pin [$holder findITerm $pin_name]] ne "NULL"
        && [$pin getNet] ne "NULL"} {
      if {$net eq "NULL" || [[$pin getNet] getName] ne $net_name} {
        incr diodes_moved
      }
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } else {
    [$inst findITerm A] connect $net
  }
}
puts "eco diodes moved to a split net: $diodes_moved"

place_changed $cells_before
global_route -end_incremental -congestion_report_file $work/congestion_timing.rpt

# The detailed router misreads a wire that has a point with an extension,
# as the route stage leaves at SRAM and pad pins, into a diagonal segment
# and stops (DRT-1010). Such nets are routed again too.
set decoder [odb::dbWireDecoder]
proc has_extension {wire} {
  global decoder
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}

# Nets whose pins kept their cells and places take their wires and guides
# back, the others are routed again. A set-aside wire has no net, hence
# ODB-0062.
suppress_message ODB 62
set pins_after [net_pins]
set rerouted 0
set extended 0
dict for {name wire} $wires {
  if {![dict exists $pins_after $name] || ![dict exists $pins_before $name]
      || [dict get $pins_after $name] ne [dict get $pins_before $name]} {
    odb::dbWire_destroy $wire
    incr rerouted
  } elseif {[has_extension $wire]} {
    odb::dbWire_destroy $wire
    incr extended
  } else {
    set net [$block findNet $name]
    $wire attach $net
    $net clearGuides
    foreach item [dict get $guides $name] {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper term
      set rect [odb::new_Rect $x0 $y0 $x1 $y1]
      set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
      odb::delete_Rect $rect
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}
unsuppress_message ODB 62
puts "eco nets rerouted: $rerouted changed, $extended with pin extensions"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_args [list -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1]

# Detailed routing, then antenna repair until the check is clean or five
# rounds are done. Returns the rounds.
proc route_nets {} {
  global route_args work
  detailed_route {*}$route_args
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  while {[check_antennas] && $rounds < 5} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $work/antennas.rpt
  if {![design_is_routed]} {
    error "eco.tcl: unrouted nets after detailed routing"
  }
  return $rounds
}

set antenna_rounds [route_nets]

# ------------------------------------------------------------------------------
# Fill and database
# ------------------------------------------------------------------------------

proc fill_and_write {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  global_connect
  write_db $::env(ECO_OUTPUT)
}

fill_and_write
extract_corners after
report_stage after

# ------------------------------------------------------------------------------
# Last electrical repair
# ------------------------------------------------------------------------------

# A routed wire can come out longer than the estimate that the repair
# judged it by. In run E3 one halfband net ended at 0.32 pF against the
# 0.30 pF of its driver, with 2.55 ns of slew at its loads. Each net still
# over a limit at any corner gets a buffer at its driver on the extracted
# wires, every clock pin over 150 ps at the slow corner gets a buffer of its
# own, the nets at the new buffers are routed again, and the database is
# written again, for at most three rounds.
#
# Hold is repaired in the same rounds where it is below 0.03 ns at any
# corner, and setup where it is below 0.02 ns at the slow corner. In trial
# X2 the hold margin of 0.15 ns before routing fell to 0.003 ns at the fast
# corner after it, on scan paths into an SRAM collar whose clock leaves the
# routing had moved.
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner {slow typ fast} {sta::worst_slack -min -scene $corner}]]
}

# The balance judges each clock net that it splits by its estimate, which
# runs slower than the extracted wire. In run R15 the estimate of the
# branch above the u_coef2 capture flops was 0.2 ns slower than the wire
# that was routed, so those flops came out 0.1 ns before the balance's
# target and the core_clk register skew ended at 0.398 ns against 0.35 ns.
# The balance is therefore repeated in these rounds on the extracted wires,
# wherever a clock's register spread is over its window. The windows hold
# the late derate, so 0.30 ns is 0.286 ns of the specification's 0.35 ns
# for core_clk and 0.35 ns is 0.333 ns of its 0.40 ns for mclk.
set trim_windows {core_clk 0.30 mclk 0.35}

proc register_spread {clock_name} {
  set times [dict values [dict get [clock_subtrees $clock_name] arrival]]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc wide_clocks {} {
  global trim_windows
  set clocks {}
  dict for {clock_name window} $trim_windows {
    set spread [register_spread $clock_name]
    puts [format "eco register spread %-8s %.3f ns, window %.3f ns" $clock_name $spread $window]
    if {$spread > $window} {
      lappend clocks $clock_name
    }
  }
  return $clocks
}

# Clock pins whose edge is over the limit on the extracted wires: register
# and SRAM clock pins, SRAM test clock pins and clock gate inputs, as for
# the sink buffers above. Buffering a sink reroutes the rest of its leaf
# net: in run R17 the sink buffers on an SRAM test clock pin and on the
# SRAM beside it took the leaf nets of three coefficient SRAMs from 0.20 pF
# to 0.22 pF once routed, and the SRAM clock pins left on them from under
# 150 ps to 168 to 181 ps at the slow corner.
proc slow_clock_sinks {slew_limit} {
  set pins [all_registers -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *_BIST_CLK"]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  set slow {}
  foreach pin $pins {
    if {[get_property $pin slew_max_rise] > $slew_limit} {
      lappend slow $pin
    }
  }
  return $slow
}

# A buffer of its own beside each listed clock pin, with the old and the new
# net estimated until they are routed
proc buffer_slow_sinks {pins} {
  foreach pin $pins {
    set old_net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_clock_sink_late -net_name eco_clock_sink_late_net
    est::estimate_parasitic_net $old_net
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  sta::delays_invalid
  return [llength $pins]
}

set last_rounds 0
while {$last_rounds < 3} {
  set pins {}
  foreach check {max_slew max_capacitance} {
    foreach corner {slow typ fast} {
      lappend pins {*}[lindex [read_violators $work/after_${check}_$corner.rpt] 0]
    }
  }
  set hold [worst_hold]
  set setup [sta::worst_slack -max -scene slow]
  set wide [wide_clocks]
  set slow_sinks [slow_clock_sinks 0.15]
  puts "eco clock pins over 150 ps: [llength $slow_sinks]"
  if {[llength $pins] == 0 && $hold >= 0.03 && $setup >= 0.02 && [llength $wide] == 0
      && [llength $slow_sinks] == 0} break
  incr last_rounds

  remove_fillers
  set cells_routed [cell_states]
  set pins_routed [net_pins]
  global_route -start_incremental
  puts "eco last repair $last_rounds: driver buffers [buffer_drivers $pins]"
  puts "eco last repair $last_rounds: clock sink buffers [buffer_slow_sinks $slow_sinks]"
  foreach clock_name $wide {
    balance_clock $clock_name [dict get $trim_windows $clock_name]
  }

  # Setup is repaired where routing left a miss, or where the balance took
  # it below the round's margin, since a delayed register launches later
  set balanced_setup [sta::worst_slack -max -scene slow]
  if {$balanced_setup < 0.02 || ($balanced_setup < 0.05 && $balanced_setup < $setup)} {
    repair_timing -setup -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
    puts [format "eco last repair %d: setup %.3f ns after the balance, repaired to %.3f ns" \
      $last_rounds $balanced_setup [sta::worst_slack -max -scene slow]]
  }
  set hold [worst_hold]
  # The spi_mosi window is 1.64 ns wide at the slow corner, so its hold
  # delay may take setup down to 0.02 ns. With the round's 0.05 ns the
  # repair left spi_mosi at -0.01 ns of hold at the fast corner in R16.
  if {$hold < 0.03} {
    repair_timing -hold -setup_margin 0.02 -hold_margin 0.05 -verbose
    puts [format "eco last repair %d: hold %.3f ns, repaired to %.3f ns on the extracted wires" \
      $last_rounds $hold [worst_hold]]
  }
  place_changed $cells_routed

  set rerouted 0
  dict for {name terms} [net_pins] {
    if {[dict exists $pins_routed $name] && [dict get $pins_routed $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $work/congestion_last.rpt
  puts "eco last repair $last_rounds: nets rerouted $rerouted"

  incr antenna_rounds [route_nets]
  fill_and_write
  extract_corners after
  report_stage after
}

set added 0
set diodes 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    if {$master eq "sg13g2_antennanp"} {
      incr diodes
    } else {
      incr added
    }
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    incr resized
  }
}

set channel [open $work/route_drc.rpt]
set drc [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco cells added $added diodes $diodes resized $resized router violations $drc antenna rounds $antenna_rounds last repair rounds $last_rounds"
