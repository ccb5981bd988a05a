# ==============================================================================
# clock_tree_report.tcl: clock tree figures against their budgets
# ==============================================================================
# Run as: DB=4_cts.odb CORNER=slow OUT=tree.rst openroad -exit -no_splash scripts/clock_tree_report.tcl
# Optional: SDC (default constraints/asrc_chip.sdc), MODE (default func), SPEF,
# CLOCKS (default the five functional clocks), BUDGETS, SLEW_LIMIT, MAX_FANOUT.
# Exits 1 when a clock misses a budget or a limit, reaches no sink, is ideal
# or has no tree, and 2 when the run cannot start.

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
# Budgets and limits
# ------------------------------------------------------------------------------

# Slow corner, in ns: latest register arrival, register skew
set budgets [dict create \
  core_clk {2.80 0.35} \
  mclk     {3.00 0.40} \
  tdm_bclk {2.60 0.30} \
  spi_sclk {2.50 0.30}]

# The SRAM clock pins lead the core_clk registers, so that the SRAM input
# hold is met without delay cells. Window for the difference of the means.
set sram_lead {0.80 1.50}

# Sign-off's clock-pin slew limit holds at the typical corner. The slow
# corner's clock slews are 9% to 60% higher on these trees, so the same limit
# there is the stricter check.
set slew_limit 0.150
set max_fanout 8

if {[info exists ::env(BUDGETS)]} {
  if {[catch {dict size $::env(BUDGETS)}] || [dict size $::env(BUDGETS)] == 0} {
    puts stderr "clock_tree_report: BUDGETS is not a list of clock {insertion skew}"
    exit 2
  }
  dict for {name budget} $::env(BUDGETS) {
    if {[llength $budget] != 2 || ![string is double -strict [lindex $budget 0]] \
          || ![string is double -strict [lindex $budget 1]]} {
      puts stderr "clock_tree_report: budget of $name is not {insertion skew}"
      exit 2
    }
    dict set budgets $name $budget
  }
}
foreach {name variable} {SLEW_LIMIT slew_limit MAX_FANOUT max_fanout} {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)]} {
      puts stderr "clock_tree_report: $name is not a number"
      exit 2
    }
    set $variable $::env($name)
  }
}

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
  typ {
    set corner_name typ_1p20V_25C
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    set sram_corner typ_1p20V_25C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    # The SRAM views stop at -55 C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts stderr "clock_tree_report: CORNER is slow, typ or fast, not $::env(CORNER)"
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
# deepest sink, the input pad included. Each sink is labelled with the last
# gate or multiplexer above it, or "pad" below buffers only. Returns buffers,
# dummy loads, levels, the largest fanout and its net, the sink labels and
# the clock pins whose slew is judged.
proc network {clock} {
  set block [ord::get_db_block]
  set buffers 0
  set loads 0
  set depth 0
  set widest 0
  set widest_net ""
  set branches {}
  set pins {}
  set seen {}
  set front {}
  foreach source [get_property $clock sources] {
    lappend front [list $source 0 pad]
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item pin level branch

      # The timer gives no net for a top-level port
      set port [$block findBTerm [get_full_name $pin]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set nets [get_nets -quiet [[$port getNet] getName]]
      } else {
        set nets [get_nets -quiet -of_objects $pin]
      }

      foreach net $nets {
        set net_loads [get_pins -quiet -of_objects $net -filter "direction == input"]

        # Antenna diodes (LEF class CORE ANTENNACELL) load the net but are
        # neither fanout nor clock pins
        set clock_loads {}
        foreach load $net_loads {
          set master [[sta::sta_to_db_inst [get_cells -of_objects $load]] getMaster]
          if {[$master getType] ne "CORE_ANTENNACELL"} {
            lappend clock_loads $load
          }
        }
        if {[llength $clock_loads] > $widest} {
          set widest [llength $clock_loads]
          set widest_net [get_full_name $net]
        }
        foreach load $clock_loads {
          # A cell with no Liberty view (the bond pad) passes no clock and
          # must not be asked for clock properties, which crashes the timer.
          set cell [get_cells -of_objects $load]
          set lib_cell [get_property $cell liberty_cell]
          if {$lib_cell in {"" NULL} || ![sta::is_clock $load]} continue
          set is_buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]

          set outputs {}
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output] && $clock in [get_property $output clocks]} {
              lappend outputs $output
            }
          }
          # The input pad sits on the port's net and is no clock pin
          if {!$is_buffer && $level > 0} {
            lappend pins $load
          }
          if {[llength $outputs] == 0 || [get_property $load is_register_clock]} {
            if {[get_property $load is_register_clock]} {
              dict set branches [get_full_name $load] $branch
            }
            set depth [expr {max($depth, $level)}]
            if {!$is_buffer || [llength $outputs]} continue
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
          }
          set below [expr {$is_buffer || $level == 0 ? $branch : $name}]
          foreach output $outputs {
            lappend next [list $output [expr {$level + 1}] $below]
          }
          if {$is_buffer} {
            if {$driven} { incr buffers } else { incr loads }
          }
        }
      }
    }
    set front $next
  }
  return [list $buffers $loads $depth $widest $widest_net $branches $pins]
}

# ------------------------------------------------------------------------------
# Figures per clock
# ------------------------------------------------------------------------------

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list $low $high $mean]
}

proc ns {value} {
  return [format %.3f $value]
}

set rows {}
set branch_rows {}
set trees {}
set failures {}
set slew_pins {}
set clocked_srams {}
set register_spread {}
set check_budgets [expr {$::env(CORNER) eq "slow"}]

foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    lappend failures "$clock_name is not defined in mode $mode"
    continue
  }

  set generated [get_property $clock is_generated]
  set branches {}
  if {!$generated} {
    lassign [network $clock] buffers loads depth widest widest_net branches pins
    foreach pin $pins {
      dict set slew_pins [get_full_name $pin] $pin
    }
  }

  # A forwarded clock ends at its own port
  if {$generated} {
    set groups [list port [lmap source [get_property $clock sources] {list $source rise}]]
  } else {
    # Falling-edge sinks are the scan lockup latches. Their arrival carries
    # the tree's rise and fall difference and times only half-cycle shift
    # paths, so they are listed apart from the budgets.
    set flops {}
    set latches {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[lsearch -exact $sram_pins $pin] < 0} {
        set edge [active_edge $pin]
        if {$edge eq "rise"} {
          lappend flops [list $pin $edge]
        } else {
          lappend latches [list $pin $edge]
        }
      }
    }
    set memories {}
    foreach pin $sram_pins {
      if {$clock in [get_property $pin clocks]} {
        lappend memories [list $pin rise]
        dict set clocked_srams [get_full_name $pin] 1
      }
    }
    set groups [list flops $flops latches $latches SRAM $memories]
  }

  set reached 0
  set ideal 0
  set nonzero 0
  set missed 0
  set by_branch {}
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
        set pin_name [get_full_name $pin]
        if {$kind eq "flops" && [dict exists $branches $pin_name]} {
          dict lappend by_branch [dict get $branches $pin_name] $value
        }
      }
    }
    if {[llength $values] == 0} continue
    incr reached [llength $values]
    lassign [spread $values] low high mean
    dict set register_spread $clock_name $kind [list $low $high $mean]
    lappend rows [list $clock_name $kind [llength $values] \
      [ns $low] [ns $high] [ns $mean] [ns [expr {$high - $low}]]]
  }

  if {[dict size $by_branch] > 1} {
    foreach branch [lsort [dict keys $by_branch]] {
      lassign [spread [dict get $by_branch $branch]] low high mean
      lappend branch_rows [list $clock_name $branch [llength [dict get $by_branch $branch]] \
        [ns $low] [ns $high] [ns $mean] [ns [expr {$high - $low}]]]
    }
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

  if {$generated} continue

  set worst_slew 0.0
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lappend trees [list $clock_name $buffers $loads $depth $widest [format %.0f [expr {$worst_slew * 1000}]]]
  if {$buffers == 0 && $reached > 1} {
    lappend failures "$clock_name has no clock buffer, so its tree is not built"
  }
  if {$widest > $max_fanout} {
    lappend failures "$clock_name net $widest_net drives $widest pins, over the fanout limit of $max_fanout"
  }

  if {!$check_budgets || ![dict exists $register_spread $clock_name flops]} continue
  if {![dict exists $budgets $clock_name]} {
    lappend failures "$clock_name has no budget"
    continue
  }
  lassign [dict get $budgets $clock_name] insertion_budget skew_budget
  lassign [dict get $register_spread $clock_name flops] low high mean
  if {$high > $insertion_budget} {
    lappend failures "$clock_name insertion [ns $high] ns over its budget of [ns $insertion_budget] ns"
  }
  if {$high - $low > $skew_budget} {
    lappend failures "$clock_name skew [ns [expr {$high - $low}]] ns over its budget of [ns $skew_budget] ns"
  }
}

foreach pin $sram_pins {
  if {![dict exists $clocked_srams [get_full_name $pin]]} {
    lappend failures "SRAM clock pin [get_full_name $pin] has none of the clocks"
  }
}

# ------------------------------------------------------------------------------
# SRAM lead and clock-pin slew
# ------------------------------------------------------------------------------

set lead_text ""
if {[dict exists $register_spread core_clk SRAM] && [dict exists $register_spread core_clk flops]} {
  set lead [expr {[lindex [dict get $register_spread core_clk flops] 2] \
                  - [lindex [dict get $register_spread core_clk SRAM] 2]}]
  set lead_text "The SRAM clock pins lead the core_clk registers by [ns $lead] ns (means)."
  lassign $sram_lead lead_low lead_high
  if {$check_budgets && ($lead < $lead_low || $lead > $lead_high)} {
    lappend failures "SRAM lead [ns $lead] ns outside [ns $lead_low] to [ns $lead_high] ns"
  }
} elseif {[lsearch -exact $clock_names core_clk] >= 0 && [llength $sram_pins]} {
  lappend failures "SRAM lead not measured, core_clk has no SRAM or register arrivals"
}

set over {}
dict for {name pin} $slew_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    lappend failures "no slew at clock pin $name"
  } elseif {$slew > $slew_limit} {
    lappend over [list $name $slew]
  }
}
if {[llength $over]} {
  set worst [lindex [lsort -real -decreasing -index 1 $over] 0]
  lappend failures "[llength $over] of [dict size $slew_pins] clock pins over the slew limit of\
    [format %.0f [expr {$slew_limit * 1000}]] ps, worst [format %.0f [expr {[lindex $worst 1] * 1000}]] ps\
    at [lindex $worst 0]"
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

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

set budget_rows {}
dict for {name budget} $budgets {
  lappend budget_rows [list $name [ns [lindex $budget 0]] [ns [lindex $budget 1]]]
}

set title "Clock trees at $corner_name"
set text [list $title [string repeat - [string length $title]] ""]
lappend text "Database ``[file tail $::env(DB)]``, mode $mode, parasitics $parasitics." \
  "Insertion delay is the late arrival at the sink from the clock port, without derates." ""
lappend text [rst_table {clock sinks count "min ns" "max ns" "mean ns" "skew ns"} $rows] ""
if {[llength $branch_rows]} {
  lappend text "Registers by the last gate or multiplexer above them:" ""
  lappend text [rst_table {clock branch count "min ns" "max ns" "mean ns" "skew ns"} $branch_rows] ""
}
lappend text [rst_table {clock buffers "dummy loads" levels "max fanout" "max slew ps"} $trees] ""
if {$lead_text ne ""} {
  lappend text $lead_text ""
}
if {$check_budgets} {
  lappend text "Budgets at this corner (latest register arrival and register skew):" ""
  lappend text [rst_table {clock "insertion ns" "skew ns"} $budget_rows] ""
} else {
  lappend text "Budgets are judged at the slow corner only." ""
}
lappend text "Limits: clock-pin slew [format %.0f [expr {$slew_limit * 1000}]] ps, fanout $max_fanout." ""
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
