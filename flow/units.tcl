# ==============================================================================
# units.tcl: unit of every cell, from its place in the hierarchy
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Units by hierarchy
# ------------------------------------------------------------------------------

# Modules under the synthesis keep size are flattened into u_core. Their
# registers keep the module's instance name as a prefix, and their gates
# join the unit of the registers they connect to.
set unit_of_module {
  u_coef_engine   centre
  u_frame_ctrl    centre
  u_mbist         centre
  u_hist_writer   centre
  u_result_buffer centre
  u_hb            backend
  u_cic           backend
  u_shaper        backend
  u_dwa           backend
  u_frame_timer   backend
  u_tracker       west
  u_tdm           west
  u_spi           west
  u_regs          west
}

proc ::unit_of_instance {name unit_of_module} {
  if {[regexp {^u_core/g_lane\\\[([0-9])\\\]\.u_lane/} $name -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_core/u_(coef|hist)([0-3])/} $name -> kind index]} {
    return $kind$index
  }
  if {[regexp {^u_core/(u_[a-z_]+?)[0-9]*[./]} $name -> module]} {
    if {[dict exists $unit_of_module $module]} {
      return [dict get $unit_of_module $module]
    }
  }
  return ""
}

set unit [dict create]
set anonymous {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set label [::unit_of_instance $name $unit_of_module]
  if {$label ne ""} {
    dict set unit $name $label
  } elseif {[regexp {^u_core/_[0-9]+_$} $name]} {
    lappend anonymous $inst
  }
}

# Gates take the most frequent unit among their neighbours on nets of at
# most 16 pins, round by round outwards from the registers.
set max_net_pins 16
for {set round 0} {$round < 24 && [llength $anonymous] > 0} {incr round} {
  set assigned {}
  set remaining {}
  foreach inst $anonymous {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $unit $other_name]} {
          dict incr votes [dict get $unit $other_name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend remaining $inst
      continue
    }
    set best ""
    set best_count 0
    foreach label [lsort [dict keys $votes]] {
      if {[dict get $votes $label] > $best_count} {
        set best $label
        set best_count [dict get $votes $label]
      }
    }
    lappend assigned [$inst getName] $best
  }
  if {[llength $assigned] == 0} {
    break
  }
  foreach {name label} $assigned {
    dict set unit $name $label
  }
  set anonymous $remaining
}
utl::report "Units: [dict size $unit] cells labelled, [llength $anonymous] left free"
