# SCAN ENABLE TREE
# The functional SDC holds scan_en at 0, and repair skips a constant net, so
# the case is lifted here and scan_en gets its own buffer tree from the
# repair that follows. The setup repair after it sets the constant again.
unset_case_analysis [get_ports scan_en]

# SWAP GROUP BESIDE THE SWAP CONTROL
# The swap group's place is taken from the first placement, and it stands
# FIRM while the main global placement moves the swap control (at eleven
# members by 17 um east, which left a half of the group up to 22 um west of
# the unit's cells). Revision B's cones are drawn from the group onto the
# swap control's registers, and the floorplan check wants every swap spare
# within 20 um of the swap control's cells. Where a spare stands further out
# here, the whole group moves by one offset so that it stands within 10 um,
# leaving room for legalization and repair. A group that stands within the
# 20 um stays where it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set swap_box ""
set swap_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_swap.* $name] } {
    set box [$inst getBBox]
    if { $swap_box == "" } {
      set swap_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $swap_box x0 y0 x1 y1
      set swap_box [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    }
  } elseif { [string match spare_swap_* $name] } {
    lappend swap_spares $inst
  }
}
if { $swap_box == "" || [llength $swap_spares] == 0 } {
  error "resize: no swap control cells or no swap group spares"
}
lassign $swap_box x0 y0 x1 y1
set rule [expr { 20 * $dbu }]
set reach [expr { 10 * $dbu }]
set far 0
set spare_box ""
foreach inst $swap_spares {
  lassign [$inst getLocation] x y
  if { $x < $x0 - $rule || $x > $x1 + $rule || $y < $y0 - $rule || $y > $y1 + $rule } {
    incr far
  }
  if { $spare_box == "" } {
    set spare_box [list $x $y $x $y]
  } else {
    lassign $spare_box a0 b0 a1 b1
    set spare_box [list [expr { min($a0, $x) }] [expr { min($b0, $y) }] [expr { max($a1, $x) }] [expr { max($b1, $y) }]]
  }
}
if { $far == 0 } {
  puts "resize: swap group within 20 um of the swap control's cells, left in place"
} else {
  lassign $spare_box a0 b0 a1 b1
  set offset {}
  foreach {low high box_low box_high axis} [list $a0 $a1 $x0 $x1 x $b0 $b1 $y0 $y1 y] {
    set shift 0
    if { $low < $box_low - $reach } {
      set shift [expr { $box_low - $reach - $low }]
    }
    if { $high + $shift > $box_high + $reach } {
      if { $shift != 0 } {
        error "resize: swap group wider in $axis than the swap control's cells with 10 um each side"
      }
      set shift [expr { $box_high + $reach - $high }]
    }
    lappend offset $shift
  }
  lassign $offset dx dy
  foreach inst $swap_spares {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
  }
  puts [format "resize: %d of %d swap group spares stood over 20 um from the swap control's cells; group moved by %.2f %.2f um" \
    $far [llength $swap_spares] [expr { double($dx) / $dbu }] [expr { double($dy) / $dbu }]]
}

# SPARES FREED
# The spares stood FIRM through the main global placement. They are
# legalized with the rest from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}
