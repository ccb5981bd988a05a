# ==============================================================================
# clock_sinks.tcl: buffers for slow, long and wide clock nets
# ==============================================================================

# Centre of a pin in microns, from the database or the timer
proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_location {pin} {
  return [iterm_location [sta::sta_to_db_pin $pin]]
}

# Timer pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [string map {[ \[ ] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Driver and loads of each net in the clock network, antenna diodes apart
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set pin [sta_pin $driver]
    if {![sta::is_clock $pin]} continue
    lappend nets [list $pin [lmap load $loads {sta_pin $load}]]
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Slow sink pins
# ------------------------------------------------------------------------------

# The tree builder leaves some registers on upper levels of its trees, so
# their edges reach 0.15 to 0.26 ns where a leaf gives 0.05 to 0.1 ns. Each
# register clock pin whose edge at the slow corner is above the limit gets a
# buffer beside it, which adds about 0.1 ns of latency to that pin alone.
# The caller sets the parasitics first.
#
# The SRAM clock pins and the clock gate inputs are taken only on the
# routed wires (routed set), so that no pin gets a buffer that routing
# would not need. Each such buffer delays the SRAM clock, which must lead
# the registers: in trial X2 nine functional SRAM clock pins had one from
# the tree stage and the lead fell to 0.789 ns. all_registers returns the
# functional pins (A_CLK, B_CLK), and the BIST clock pins are added by name,
# since the tree builder left five of them at 174 to 248 ps in run R9. In
# run R4 the script took every SRAM clock pin, slow or not, and the SRAM
# clocks came 0.25 ns after the registers that drive the SRAM inputs, which
# broke their input hold by 0.5 ns. The lane clock gates hang on the SRAM
# leaves of the core_clk tree, and in run R11 one of them ended at 174 ps.
proc buffer_clock_sinks {slew_limit name {routed 1}} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {$routed || ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {$routed} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *_BIST_CLK"]
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  set count 0
  foreach pin $pins {
    if {[get_property $pin slew_max_rise] <= $slew_limit} continue
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name ${name}_$count -net_name ${name}_net_$count
    incr count
  }
  return $count
}

# ------------------------------------------------------------------------------
# Test clock multiplexer inputs
# ------------------------------------------------------------------------------

# The mclk pad feeds the test multiplexer and the forwarded clock pad, and
# the spi_sclk pad the multiplexer and a copy of it that the tree builder
# made. For two such sinks the tree builder puts a root buffer midway
# between them, so the multiplexer's functional input ran through it and
# back (2.5 mm of wire in place of 1.7 mm, 0.83 ns from the first buffer
# after the mclk pad to the multiplexer on the routed wires of trial X3).
# Each multiplexer's functional input is moved up to the earliest buffer or
# pad on its branch that lies no more than the slack farther from it than
# its own driver, and the tree buffers that then drive nothing but dummy
# loads are removed with their nets.
proc buffer_input {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return [$inst findITerm A]
}

# Output pin of a cell or driver of a net, else ""
proc output_iterm {object} {
  foreach iterm [$object getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A dummy load of the tree builder has no net on its output
proc is_dummy_load {inst} {
  set output [output_iterm $inst]
  return [expr {$output ne "" && [$output getNet] eq "NULL"
    && [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
}

proc remove_dead_branch {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_dummy_load [$iterm getInst]]} {
        return
      }
    }
    set output [output_iterm $net]
    if {$output eq ""} {
      return
    }
    set driver [$output getInst]
    if {[buffer_input $driver] eq ""} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set upstream [[buffer_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc shorten_clock_input {input slack} {
  set net [$input getNet]
  if {$net eq "NULL" || ![sta::is_clock [sta_pin $input]]} {
    return 0
  }
  lassign [iterm_location $input] x y
  set candidates {}
  set current $net
  while {$current ne "NULL"} {
    set driver [output_iterm $current]
    if {$driver eq ""} break
    lassign [iterm_location $driver] driver_x driver_y
    lappend candidates [list $current [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set upstream [buffer_input [$driver getInst]]
    if {$upstream eq ""} break
    set current [$upstream getNet]
  }
  if {[llength $candidates] < 2} {
    return 0
  }
  set limit [expr {[lindex $candidates 0 1] + $slack}]
  set target $net
  foreach candidate [lrange $candidates 1 end] {
    lassign $candidate candidate_net distance
    if {$distance <= $limit} {
      set target $candidate_net
    }
  }
  if {$target eq $net} {
    return 0
  }
  set inst [$input getInst]
  utl::report "Clock multiplexer [$inst getName]: [[$input getMTerm] getName] moved from [$net getName] to [$target getName]"
  $input disconnect
  $input connect $target
  remove_dead_branch $net
  return 1
}

# The test input (A1) moves up the core_clk tree in the same way, with
# test_slack, where the multiplexer's functional clock is one of
# test_clocks. The tree builder hangs these inputs on leaves of the SRAM
# tree, 0.6 ns after its first buffer at the slow corner. In test mode that
# delay falls on the registers that sample the TDM and SPI data inputs, and
# their 1 ns tester hold turns it into delay cells on the functional paths
# of the falling-edge inputs.
proc shorten_mux_inputs {slack test_clocks test_slack} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    set functional [$inst findITerm A0]
    incr moved [shorten_clock_input $functional $slack]
    if {[$functional getNet] eq "NULL"} continue
    foreach clock [get_property [sta_pin $functional] clocks] {
      if {[get_name $clock] in $test_clocks} {
        incr moved [shorten_clock_input [$inst findITerm A1] $test_slack]
        break
      }
    }
  }
  return $moved
}

# ------------------------------------------------------------------------------
# Clock pads
# ------------------------------------------------------------------------------

# The tree builder puts each tree's root buffer at the centre of its sinks,
# and leaves the wire from the clock pad to it unbuffered. The four clock
# pads stand on the west edge, 1.0 to 1.4 mm from their roots. On run R22's
# tree the core_clk pad drove 0.27 pF, its two root buffers and the wire to
# them, with a 0.70 ns edge at the slow corner, and the pad and the root
# buffer took 0.98 ns together. A buffer beside the pad's output takes every
# load of it but other pads; on R22's placement it brought the latest
# core_clk register 0.12 ns earlier on the placement estimate. The wire
# itself is left whole, since a buffer every 200 um is slower than the wire
# that it cuts (see the long clock wires below).
proc buffer_clock_pads {name} {
  set count 0
  foreach item [clock_nets] {
    lassign $item driver loads
    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set loads [lmap load $loads {
      if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $load] ref_name]]} continue
      set load
    }]
    if {[llength $loads] == 0} continue
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [pin_location $driver] \
      -buffer_name ${name}_$count -net_name ${name}_net_$count
    incr count
  }
  return $count
}

# ------------------------------------------------------------------------------
# Clock gates on SRAM leaves
# ------------------------------------------------------------------------------

# The tree builder counts the clock inputs of clock gates and multiplexers
# among the macro sinks: on R22's placement the core_clk tree for macros
# took 33 sinks, the 24 SRAM clock pins, the five gates and four
# multiplexer inputs, and clustered them in groups of up to four within
# 1569 um. Each gate so shared a leaf with SRAM clock pins, and the leaf
# buffer stood by the macros, 153 to 549 um from the gate. Lane 3's branch
# then reached its registers at 2.86 to 2.90 ns at the slow corner, against
# 2.35 to 2.72 ns for the registers without a gate, and the repair round's
# balance, which can only delay the early subtrees, lifted the whole tree
# towards that branch. A cluster diameter of 60 um for the macro sinks hung
# the gates on upper tree nets with 112 to 385 um of wire and moved the
# latest register by 0.05 ns only. Each gate on a leaf that drives an SRAM
# clock pin therefore moves to the net above that leaf, with a buffer of
# its own beside it, which keeps its number of stages. On R22's placement
# the latest core_clk register came 0.16 ns earlier with it and the
# register skew fell from 0.55 to 0.40 ns, on the placement estimate.
proc gates_off_sram_leaves {name} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    if {$leaf eq "NULL"} continue
    set driver [output_iterm $leaf]
    if {$driver eq ""} continue
    set input [buffer_input [$driver getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} continue
    set sram 0
    foreach iterm [$leaf getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sram 1
      }
    }
    if {!$sram} continue
    utl::report "Clock gate [$inst getName]: CLK moved from [$leaf getName] to [[$input getNet] getName]"
    $clock_pin disconnect
    $clock_pin connect [$input getNet]
    lappend moved $clock_pin
  }

  estimate_parasitics -placement
  set count 0
  foreach clock_pin $moved {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta_pin $clock_pin]] \
      -location [iterm_location $clock_pin] -buffer_name ${name}_$count -net_name ${name}_net_$count
    incr count
  }
  return $count
}

# ------------------------------------------------------------------------------
# Long clock wires
# ------------------------------------------------------------------------------

# The tree builder does not cut the last wire of a branch. Its trees of two
# sinks between a clock pad and its test multiplexer ended in 740 to 900 um
# wires, with 300 to 415 ps at the multiplexer inputs once routed. A clock
# pin of a multiplexer, clock gate, latch or register that lies more than
# one and a half steps from its driver gets a buffer every step along the
# way. The step is long because a buffer every 200 um is slower than the
# wire that it cuts: in a trial such chains made the mclk multiplexer input
# 0.28 ns later, and chains on the buffer inputs inside the trees made every
# tree 0.3 to 0.5 ns longer. Those inputs are therefore left alone, and so
# are pads, since the forwarded clock's delay sets the element output hold.
proc buffer_long_clock_wires {step name} {
  set count 0
  foreach item [clock_nets] {
    lassign $item driver loads
    lassign [pin_location $driver] driver_x driver_y
    foreach load $loads {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^sg13g2_(buf|inv)_|^sg13g2_IOPad} $master]} continue
      lassign [pin_location $load] load_x load_y
      set x $driver_x
      set y $driver_y
      set length [expr {abs($load_x - $x) + abs($load_y - $y)}]
      while {$length > 1.5 * $step} {
        set x [expr {$x + ($load_x - $x) * $step / $length}]
        set y [expr {$y + ($load_y - $y) * $step / $length}]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $load] -location [list $x $y] \
          -buffer_name ${name}_$count -net_name ${name}_net_$count
        incr count
        set length [expr {$length - $step}]
      }
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Wide clock nets
# ------------------------------------------------------------------------------

# The kit's fanout limit holds for clock nets too. With a trunk buffer every
# 200 um the tree builder drove the 16 leaf buffers of the small spi_sclk
# tree from its root buffer. The loads of such a net are halved along the
# longer side of their bounding box until each group fits the limit, and
# each group gets a buffer at its centre.
proc fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [pin_location $load] 0}]
  set ys [lmap load $loads {lindex [pin_location $load] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap load $loads {list $load [lindex [pin_location $load] $axis]}]]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat \
    [fanout_groups [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}] $limit] \
    [fanout_groups [lmap item [lrange $sorted $half end] {lindex $item 0}] $limit]]
}

proc split_clock_fanout {limit name} {
  set count 0
  foreach item [clock_nets] {
    lassign $item driver loads
    if {[llength $loads] <= $limit} continue
    set groups [fanout_groups $loads $limit]
    if {[llength $groups] > $limit} {
      error "clock_sinks.tcl: [get_full_name $driver] drives [llength $loads] pins"
    }
    foreach group $groups {
      set xs [lmap load $group {lindex [pin_location $load] 0}]
      set ys [lmap load $group {lindex [pin_location $load] 1}]
      set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location [list $x $y] \
        -buffer_name ${name}_$count -net_name ${name}_net_$count
      incr count
    }
  }
  return $count
}
