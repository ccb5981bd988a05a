# ==============================================================================
# pad_ring.tcl: pad ring from the committed pad order
# ==============================================================================

# ------------------------------------------------------------------------------
# Pad supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

set pad_depth   $::env(IO_LENGTH)
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $ring_offset

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

set order [open $::env(PAD_ORDER_FILE)]
set pads  [dict create west {} north {} east {} south {}]
while {[gets $order line] >= 0} {
  if {[string match "#*" $line] || [string match "side,*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line ","] side position instance port
  dict lappend pads $side [list $position $instance]
}
close $order

# Sixteen pads a side at an even pitch between the corner cells, each centred
# on its slot, so that every pair of pads is parted by I/O filler.
set die       [ord::get_die_area]
set die_side  [expr {[lindex $die 2] - [lindex $die 0]}]
set row_start [expr {$ring_offset + $pad_depth}]
set row_span  [expr {$die_side - 2 * $row_start}]

dict for {side entries} $pads {
  set entries [lsort -integer -index 0 $entries]
  set pitch   [expr {$row_span / [llength $entries]}]
  set row     IO_[string toupper $side]
  foreach entry $entries {
    lassign $entry position instance
    set master [[[ord::get_db_block] findInst $instance] getMaster]
    set width  [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set start  [expr {round($row_start + ($position - 0.5) * $pitch - $width / 2)}]
    place_pad -row $row -location $start $instance
  }
}

# ------------------------------------------------------------------------------
# Corners, filler and bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set filler [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$filler
}

connect_by_abutment

set pad_names {}
dict for {side entries} $pads {
  foreach entry $entries {
    lappend pad_names [lindex $entry 1]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

remove_io_rows
