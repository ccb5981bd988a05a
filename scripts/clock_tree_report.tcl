# ==============================================================================
# clock_tree_report.tcl: insertion delay, skew and buffers per clock
# ==============================================================================
# Run as: DB=4_cts.odb CORNER=slow OUT=tree.rst openroad -exit -no_splash scripts/clock_tree_report.tcl
# Optional: SDC (default constraints/asrc_chip.sdc), MODE (default func), SPEF,
# CLOCKS (default the five functional clocks). Exits 1 when a clock reaches no
# sink, is ideal or has no tree, and 2 when the run cannot start.

foreach name {DB CORNER} {
  if {![info exists ::env($name)]} {
    puts stderr "clock_tree_report: $name is not set"
    exit 2
  }
}
set sdc  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/asrc_chip.sdc"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set clock_names [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "core_clk mclk tdm_bclk spi_sclk elem_clk"}]

# ------------------------------------------------------------------------------
# Corner libraries
# ------------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
switch $::env(CORNER) {
  slow {
    set corner_name slow_1p08V_125C
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    # The SRAM views stop at -55 C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts stderr "clock_tree_report: CORNER is slow or fast, not $::env(CORNER)"
    exit 2
  }
}
foreach sram $srams {
  lappend libs $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach path [concat $libs [list $::env(DB) $sdc]] {
  if {![file exists $path]} {
    puts stderr "clock_tree_report: $path not found"
    exit 2
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(DB)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# Insertion delay is reported without the SDC's early and late derates
unset_timing_derate

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
# Paths are read from the timer after this update
report_worst_slack -max

# ------------------------------------------------------------------------------
# Sinks and latencies
# ------------------------------------------------------------------------------

# Edge of the clock pin that launches data
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$found eq ""} { return rise }
  return $found
}

# Late arrival of the clock at the pin, less the time of its source edge, in
# ns. Returns "ideal" for an ideal clock and "" when the clock does not reach.
proc latency {pin clock edge} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    # A tag reads: index, corner, transition, clock, clock edge, then
    # "(clock prop)" or "(clock ideal)" on the clock network
    set fields [split [$path tag]]
    if {[lindex $fields 3] ne [get_name $clock] || ![string match "*(clock *" [$path tag]]} continue
    if {[string match "*(clock ideal)*" [$path tag]]} {
      set found ideal
      break
    }
    set source [expr {[lindex $fields 4] eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [$clock time $source]) * 1e9}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_pins {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      lappend sram_pins $pin
    }
  }
}

# ------------------------------------------------------------------------------
# Clock networks
# ------------------------------------------------------------------------------

# Walks from the clock's port through every cell that passes the clock. A
# buffer or inverter whose output drives nothing is a dummy load of the tree
# builder and is counted apart. Levels are cells between the port and the
# deepest sink, the input pad included.
proc network {clock} {
  set block [ord::get_db_block]
  set buffers 0
  set loads 0
  set depth 0
  set seen {}
  set front {}
  foreach source [get_property $clock sources] {
    lappend front [list $source 0]
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item pin level

      # The timer gives no net for a top-level port
      set port [$block findBTerm [get_full_name $pin]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set nets [get_nets -quiet [[$port getNet] getName]]
      } else {
        set nets [get_nets -quiet -of_objects $pin]
      }

      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          # A cell with no Liberty view (the bond pad) passes no clock and
          # must not be asked for clock properties, which crashes the timer.
          set cell [get_cells -of_objects $load]
          set lib_cell [get_property $cell liberty_cell]
          if {$lib_cell in {"" NULL} || ![sta::is_clock $load]} continue
          if {[get_property $load is_register_clock]} {
            set depth [expr {max($depth, $level)}]
            continue
          }
          set name [get_full_name $cell]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1

          set driven 0
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            foreach output_net [get_nets -quiet -of_objects $output] {
              if {[llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]]} {
                set driven 1
              }
            }
            if {[sta::is_clock $output] && $clock in [get_property $output clocks]} {
              lappend next [list $output [expr {$level + 1}]]
            }
          }
          if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            if {$driven} { incr buffers } else { incr loads }
          }
        }
      }
    }
    set front $next
  }
  return [list $buffers $loads $depth]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set rows {}
set trees {}
set failures {}

set clocked_srams {}

foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    lappend failures "$clock_name is not defined in mode $mode"
    continue
  }

  # A forwarded clock ends at its own port
  set generated [get_property $clock is_generated]
  if {$generated} {
    set groups [list port [lmap source [get_property $clock sources] {list $source rise}]]
  } else {
    set flops {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[lsearch -exact $sram_pins $pin] < 0} {
        lappend flops [list $pin [active_edge $pin]]
      }
    }
    set memories {}
    foreach pin $sram_pins {
      if {$clock in [get_property $pin clocks]} {
        lappend memories [list $pin rise]
        dict set clocked_srams [get_full_name $pin] 1
      }
    }
    set groups [list flops $flops SRAM $memories]
  }

  set reached 0
  set ideal 0
  set nonzero 0
  set missed 0
  foreach {kind sinks} $groups {
    set values {}
    foreach sink $sinks {
      lassign $sink pin edge
      set value [latency $pin $clock $edge]
      if {$value eq "ideal"} {
        incr ideal
      } elseif {$value eq ""} {
        incr missed
      } else {
        lappend values $value
        if {$value > 0.0} { incr nonzero }
      }
    }
    if {[llength $values] == 0} continue
    incr reached [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    lappend rows [list $clock_name $kind [llength $values] \
      [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]]
  }

  if {$reached == 0 && $ideal == 0} {
    lappend failures "$clock_name reaches no sink"
  }
  if {$missed > 0} {
    lappend failures "$clock_name has no arrival at $missed of its sinks"
  }
  if {$ideal > 0} {
    lappend failures "$clock_name is ideal at $ideal sinks"
  } elseif {$reached > 0 && $nonzero == 0} {
    lappend failures "$clock_name has zero latency at every sink"
  }
  if {!$generated} {
    lassign [network $clock] buffers loads depth
    lappend trees [list $clock_name $buffers $loads $depth]
    if {$buffers == 0 && $reached > 1} {
      lappend failures "$clock_name has no clock buffer, so its tree is not built"
    }
  }
}

foreach pin $sram_pins {
  if {![dict exists $clocked_srams [get_full_name $pin]]} {
    lappend failures "SRAM clock pin [get_full_name $pin] has none of the clocks"
  }
}

proc rst_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  set line {}
  foreach column $header width $widths { lappend line [format "%-*s" $width $column] }
  lappend lines [string trimright [join $line "  "]] $rule
  foreach row $rows {
    set line {}
    foreach cell $row width $widths { lappend line [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $line "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set title "Clock trees at $corner_name"
set text [list $title [string repeat - [string length $title]] ""]
lappend text "Database ``[file tail $::env(DB)]``, mode $mode, parasitics $parasitics." \
  "Insertion delay is the late arrival at the sink from the clock port, without derates." ""
lappend text [rst_table {clock sinks count "min ns" "max ns" "mean ns" "skew ns"} $rows] ""
lappend text [rst_table {clock buffers "dummy loads" levels} $trees] ""
foreach failure $failures {
  lappend text "FAIL $failure"
}
set text [join $text \n]

if {[info exists ::env(OUT)]} {
  set stream [open $::env(OUT) w]
  puts $stream $text
  close $stream
}
puts $text

if {[llength $failures]} {
  exit 1
}
