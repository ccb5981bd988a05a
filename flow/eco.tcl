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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Wire capacitance 12% over the rules' nominal at the slow corner and 12%
# under at the fast, as sign-off extracts them
set wire_scale {slow 1.12 typ 1.0 fast 0.88}

define_process_corner -ext_model_index 0 X

proc extract_corners {stage} {
  global platform work wire_scale block
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # Each factor applies to the extracted values, not to the last adjusted ones
  dict for {corner scale} $wire_scale {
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

# Nets that the repair changes are estimated from their global routes. The
# platform's Metal5 value (0.086 fF/um) is half of what extraction finds on
# this chip, so each layer takes the extracted capacitance of the chip's
# single-layer nets, with the platform's resistance.
source $platform/setRC.tcl
dict for {corner scale} $wire_scale {
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.39E-04
    Metal3 1.54329E-03 1.62E-04
    Metal4 6.31424E-04 1.63E-04
    Metal5 6.84051E-04 1.64E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Pins over a limit at one corner, apart from pads and ports, whose board
# load no repair changes
proc count_violations {stage corner check} {
  global work
  set file $work/${stage}_${check}_$corner.rpt
  report_check_types -scenes $corner -$check -violators -max_count 1000000 > $file
  set core 0
  set board 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> pin]} continue
    if {[string first / $pin] < 0 || [string match u_pad_* $pin]} {
      incr board
    } else {
      incr core
    }
  }
  close $channel
  return "$core+$board"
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
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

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
proc place_changed {} {
  global block cells_before
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] PLACED]} {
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
place_changed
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

foreach corner [dict keys $wire_scale] {
  read_spef -corner $corner $work/before_$corner.spef
}
estimate_changed

repair_design -slew_margin 20 -cap_margin 30 -verbose

# A net that the resizer leaves over the slew or capacitance limit gets a
# buffer at its driver. One lane net runs round an SRAM while its fresh
# global route crosses it, so the resizer sees no violation there, and a
# long-wire buffer of its own was left at 0.32 pF against 0.30 pF. Without
# a name the command crashes. Buffers and nets take names of their own,
# because where a net and a buffer carry the same name the SPEF reader
# takes the net's nodes for pins of the buffer and leaves the net without
# parasitics (STA-1652).
report_check_types -scenes slow -max_slew -max_capacitance -violators -max_count 1000000 \
  > $work/slew_left.rpt
set channel [open $work/slew_left.rpt]
set names {}
foreach line [split [read $channel] \n] {
  if {![string match *VIOLATED* $line] || ![regexp {^\s*(\S+)} $line -> name]} continue
  if {[string first / $name] < 0 || [string match u_pad_* $name]} continue
  lappend names $name
}
close $channel
set drivers {}
foreach name [lsort -unique $names] {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    lappend drivers $pin
  }
}
foreach pin $drivers {
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name eco_drive -net_name eco_drive_net \
    -net [get_full_name [get_nets -of_objects $pin]] \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}
puts "eco driver buffers [llength $drivers]"

# Register clock pins whose extracted edge is slow get a buffer of their own,
# as after the tree. Routing stretched some leaf nets of the coefficient
# engine and the TDM receiver to 0.17 to 0.23 ns at the typical corner,
# against 0.15 ns allowed. The limit below is read at the slow corner.
set sink_limit 0.15
set sink_count 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $sink_limit} {
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_clock_sink -net_name eco_clock_sink_net
  incr sink_count
}
puts "eco clock sink buffers $sink_count"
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

place_changed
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
detailed_route {*}$route_args

set antenna_rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $antenna_rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $work/antennas.rpt

if {![design_is_routed]} {
  error "eco.tcl: unrouted nets after detailed routing"
}

# ------------------------------------------------------------------------------
# Fill and database
# ------------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $::env(ECO_OUTPUT)

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

extract_corners after
report_stage after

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
puts "eco cells added $added diodes $diodes resized $resized router violations $drc antenna rounds $antenna_rounds"
