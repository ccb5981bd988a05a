# ==============================================================================
# set_rc.tcl: wire and via parasitics fitted to extraction
# ==============================================================================

# Capacitance per layer is the least-squares fit of every net's extracted
# capacitance (OpenRCX with IHP_rcx_patterns.rules, run R2's 6_final) on its
# global-route length per layer, pin stubs included. Metal2 comes out low
# because the estimate draws every pin stub on Metal2. Metal3 to Metal5 carry
# 10% more than the fit, because long datapath nets run in buses with more
# coupling than the average net, and the estimate has no neighbors.
# Placement takes the same fit on Steiner length, vias included. Layer and
# via resistance are the extraction's.

# ------------------------------------------------------------------------------
# Nominal values
# ------------------------------------------------------------------------------

# Layer    kohm/um    pF/um
set layer_rc {
  Metal1   6.88e-4    9.24e-5
  Metal2   4.40e-4    9.24e-5
  Metal3   4.40e-4    1.74e-4
  Metal4   4.40e-4    1.75e-4
  Metal5   4.40e-4    1.79e-4
}

# Nets     kohm/um    pF/um
set wire_rc {
  signal   1.47e-3    2.12e-4
  clock    2.05e-3    2.52e-4
}

# Cut      kohm
set via_r {
  Via1     2.0e-2
  Via2     2.0e-2
  Via3     2.0e-2
  Via4     2.0e-2
  TopVia1  4.0e-3
  TopVia2  2.2e-3
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Sign-off times the slow corner with max RC and the fast corner with min RC,
# which scale the extracted capacitance by 1.12 and 0.88. A session with one
# unnamed corner takes the scale of CORNER from the environment.
set cap_scale {slow 1.12 typ 1.00 fast 0.88}

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {nets resistance capacitance} $wire_rc {
  set_wire_rc -$nets -resistance $resistance -capacitance $capacitance
}
foreach {cut resistance} $via_r {
  set_layer_rc -via $cut -resistance $resistance
}

foreach scene [sta::scenes] {
  if {[dict exists $cap_scale $scene]} {
    set scale [dict get $cap_scale $scene]
  } elseif {[info exists ::env(CORNER)] && [dict exists $cap_scale $::env(CORNER)]} {
    set scale [dict get $cap_scale $::env(CORNER)]
  } else {
    continue
  }
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {nets resistance capacitance} $wire_rc {
    set_wire_rc -corner $scene -$nets -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
}
