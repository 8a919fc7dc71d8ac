set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

source [file dirname [info script]]/scan_replace.tcl

# OUTLINE DERIVATION
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
    lappend srams $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set rows [expr { round($core_height / $row_height) }]
set taps [expr { $rows * (ceil($core_width / 50.0) + 2) }]
set tap_area [expr { $taps * 0.108 * $row_height }]
set total_area [expr { $cell_area + $tap_area + $sram_area }]
set target_area [expr { $total_area / 0.46 }]
set target_rows [expr { 2 * round(sqrt($target_area / 1.5) / $row_height / 2) }]
set target_height [expr { $target_rows * $row_height }]
puts [format "outline: cells %.0f + taps about %.0f + SRAMs %.0f = %.0f um2" \
  $cell_area $tap_area $sram_area $total_area]
puts [format "outline: at 46%% the core needs %.0f um2, so %d rows, %.2f x %.2f um at 1.5:1" \
  $target_area $target_rows [expr { 1.5 * $target_height }] $target_height]
puts [format "outline: this core is %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
  $core_width $core_height [expr { $core_width / $core_height }] \
  [expr { 100.0 * $total_area / ($core_width * $core_height) }]]

# SRAM COLUMNS
# Member 2k sits low and member 2k+1 high in column k, counted from the west,
# except in the east column. There member 10 holds the high slot, flush with
# the north edge, in both sizes, and member 11 of the twelve-member block
# sits below it. With eleven members the room below member 10 joins the band.
# Every SRAM stays in R0, so its pin edge faces the channel to its west.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]
set channel [expr { ($core_width - 6 * $sram_width - 2.0) / 6 }]

# The SRAMs of a column stand 0.96 um (20 M4 tracks) apart, because rd_out[0]
# lies 48 nm above the bottom edge and the router broke M4 spacing to the
# SRAM below when the two abutted.
set stack_gap 0.96
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
puts [format "outline: six channels of %.2f um" $channel]
set members {}
foreach inst $srams {
  if { ![regexp {^g_member\\?\[(\d+)\\?\]\.} [$inst getName] -> member] } {
    error "floorplan: [$inst getName] belongs to no member"
  }
  dict set members $member $inst
}
foreach member [lsort -integer [dict keys $members]] {
  set inst [dict get $members $member]
  set column [expr { $member / 2 }]
  set x [expr { ($column + 1) * $channel + $column * $sram_width }]
  set x [expr { $core_x0 + round($x / $site_width) * $site_width }]
  set high [expr { $column == 5 ? $member == 10 : $member % 2 == 1 }]
  set y [expr { $core_y1 - ($high ? 1 : 2) * $sram_height }]
  if { !$high } {
    set y [expr { $y - $stack_gap }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  dict set sram_box $member [list $x $y]
}

# SLICE REGIONS
# Each slice is held in the channel beside its own SRAM, between the halo of
# the column to its west and the halo of its SRAM.
proc hold_in_region { name box pattern } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock] } {
      $group addInst $inst
      incr count
    }
  }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}

set halo $::env(MACRO_ROWS_HALO_X)
dict for {member corner} $sram_box {
  lassign $corner x y
  set west [expr { $x - $channel + ($member < 2 ? 0 : $halo) }]
  hold_in_region slice_$member [list $west $y [expr { $x - $halo }] [expr { $y + $sram_height }]] \
    "^g_member\\\\?\\\[$member\\\\?\\\]\\.u_slice\\."
}

# REGISTER FILE REGION
# The APB slave and the register file stay at the west edge beside their
# pins, below the first channel.
set column_floor [expr { $core_y1 - 2 * $sram_height - $stack_gap - $halo }]
hold_in_region registers [list $core_x0 $core_y0 [expr { $core_x0 + 50.0 }] $column_floor] {^u_(apb|regs)\.}
