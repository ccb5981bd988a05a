# ==============================================================================
# scan_stitch.tcl: eight scan chains stitched by placed location
# ==============================================================================

# Where a chain changes clock domain, a lockup latch on the launching clock
# holds the data for half a cycle, so shift hold does not rest on the skew
# between two clock trees.

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc pad_net {block instance pin} {
  set iterm [[$block findInst $instance] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${instance}_$pin]
    $iterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The pad that a clock pin is fed from: back through buffers, inverters and
# clock gates, and through the functional input of each test clock mux.
proc clock_pad {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad*  { return [$inst getName] }
      sg13g2_mux2_*  { set iterm [$inst findITerm A0] }
      sg13g2_*lgcp_* { set iterm [$inst findITerm CLK] }
      default        { set iterm [$inst findITerm A] }
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# A synchronizer's first stage travels with the flop that it feeds, so no
# chain ends on it and its output feeds only its own second stage.
set second_of [dict create]
foreach inst $flops {
  if {![string match *stage_q* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  foreach load [$net getITerms] {
    set other [$load getInst]
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"
        && [string match sg13g2_sdfrbp* [[$other getMaster] getName]]} {
      dict set second_of [$inst getName] $other
      break
    }
  }
}
set paired [dict create]
dict for {first second} $second_of {
  dict set paired [$second getName] 1
}

set units [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $paired $name]} {
    continue
  }
  set unit [list $inst]
  if {[dict exists $second_of $name]} {
    lappend unit [dict get $second_of $name]
  }
  set pad [clock_pad [$inst findITerm CLK]]
  dict lappend units $pad $unit
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Units snake across the core in 40 um strips, one domain after another, and
# the order is cut into chains of equal length. The domains follow each other
# as SCLK, core, BCLK, MCLK, so that every change of domain in a chain is a
# pair that the SDC already bounds as a crossing.
set strip [expr {40 * [$block getDbUnitsPerMicron]}]
set domain_order {u_pad_spi_sclk u_pad_core_clk u_pad_tdm_bclk u_pad_mclk}
foreach pad [lsort [dict keys $units]] {
  if {$pad ni $domain_order} {
    utl::warn FLW 903 "Scan flops clocked from $pad join the end of the order"
    lappend domain_order $pad
  }
}
set ordered {}
foreach pad $domain_order {
  if {![dict exists $units $pad]} {
    continue
  }
  set keyed {}
  foreach unit [dict get $units $pad] {
    lassign [centre [lindex $unit 0]] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $pad $unit]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $item 2 3]
  }
}

set total [llength $flops]
set chains {}
set chain {}
set placed 0
foreach item $ordered {
  lassign $item pad unit
  foreach inst $unit {
    lappend chain [list $pad $inst]
    incr placed
  }
  if {$placed >= round(double([llength $chains] + 1) * $total / $chain_count)
      && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set scan_en_net   [pad_net $block u_pad_scan_en p2c]
set test_mode_net [pad_net $block u_pad_test_mode p2c]
set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
set mux_master    [$db findMaster sg13g2_mux2_1]

foreach inst $flops {
  connect_pin $inst SCE $scan_en_net
}

# Chain i runs from the p2c pin of u_pad_elem_out_<16+i> to u_pad_elem_out_<i>
set index 0
foreach chain $chains {
  set net [pad_net $block u_pad_elem_out_[expr {16 + $index}] p2c]
  set previous_pad  ""
  set previous_inst ""
  set lockups 0
  foreach link $chain {
    lassign $link pad inst
    if {$previous_pad ne "" && $pad ne $previous_pad} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_$lockups]
      set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_${index}_$lockups]
      lassign [centre $inst] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      connect_pin $latch GATE_N [[$previous_inst findITerm CLK] getNet]
      connect_pin $latch D $net
      connect_pin $latch RESET_B [output_net $block $tie L_HI]
      set net [output_net $block $latch Q]
      incr lockups
    }
    connect_pin $inst SCD $net
    set net [output_net $block $inst Q]
    set previous_pad  $pad
    set previous_inst $inst
  }

  # Chain end onto its element pad through the test_mode mux in front of
  # the pad, or a new mux where synthesis has folded that one away.
  set pad_inst [$block findInst u_pad_elem_out_$index]
  set c2p      [$pad_inst findITerm c2p]
  set element  [$c2p getNet]
  set driver   [[$element getFirstOutput] getInst]
  if {[string match sg13g2_mux2_* [[$driver getMaster] getName]]
      && [[$driver findITerm S] getNet] eq $test_mode_net} {
    connect_pin $driver A1 $net
  } else {
    set mux [odb::dbInst_create $block $mux_master scan_out_mux_$index]
    lassign [centre $previous_inst] x y
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    connect_pin $mux A0 $element
    connect_pin $mux A1 $net
    connect_pin $mux S $test_mode_net
    $c2p disconnect
    $c2p connect [output_net $block $mux X]
  }

  utl::report "Scan chain $index: [llength $chain] flops, $lockups lockup latches"
  incr index
}

global_connect
