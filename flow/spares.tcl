set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE SETS
# A spread group holds what a small change of any unit maps onto. The kit
# has no two-input multiplexer, so AO22 and AOI22 stand in for one. The
# slices' fill comparisons map onto MAJ. The
# swap group holds twice what revision B's cones use of each type at either
# size (for the RTL with the held frame of swap control: AO32 29, flops 10,
# INV 17, AND2 16, OAI22 12, AND3 11, OR3 4, OR2 4, AO221 4, AND4 4, OA332 3),
# and, from earlier RTL, NOR2 7, XOR2 6, OR5 3 and NAND2 3, every
# simple gate, the AND and OR gates that a cone gate of another function is
# rebuilt from, and buffers for slew and hold repair.
# The APB group takes its flops on pclk.
set spread_set {
  SDFHx1 2 INVx1 2 BUFx2 1 HB1xp67 1 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1
  AOI22x1 1 OAI22x1 1 AO22x1 1 XNOR2x1 1 MAJx2 1 AND2x2 1 AND3x1 1
}
set swap_set {
  SDFHx1 20 INVx1 42 AO32x1 58 AND3x1 40 OAI22x1 24 XNOR2x1 8 OA332x1 8 AO221x1 8 AND2x2 32
  OR3x1 12 AND4x1 10 AND5x1 6 OR5x1 6 OA331x1 2 OA222x2 4 NAND2x1 6 AO21x1 4 NOR2x1 14
  AOI21x1 2 OAI21x1 2 AOI22x1 2 AO22x1 2 OR2x2 8 XOR2x1 12 BUFx2 8 BUFx4 4 HB1xp67 8
}
set apb_set {
  SDFHx1 4 INVx1 4 BUFx2 1 HB1xp67 1 NAND2x1 2 NOR2x1 2 AOI22x1 2 AO22x1 2 XOR2x1 1 AND2x2 1 OR2x2 1
}
set tile_um 45.0
set tie_loads 8

# REGISTERS BY CLOCK
# Before the tree every flop's clock pin sits on its port's net.
set core_clock [[$block findBTerm core_clk] getNet]
set apb_clock [[$block findBTerm pclk] getNet]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set net [$clock_pin getNet]
  if { $net == $core_clock } {
    lappend core_flops $inst
  } elseif { $net == $apb_clock } {
    lappend apb_flops $inst
  }
}

proc centroid { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr { $x + $ix }]
    set y [expr { $y + $iy }]
  }
  set count [llength $insts]
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# GROUP PLACES
# The core is cut into 45 um tiles, and each tile gets one spread group at
# the middle of the widest stretch of its centre line that is clear of the
# SRAMs and their halos. A channel tile thus puts its group in the channel.
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
proc overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set tile [expr { round($tile_um * $dbu) }]
set step [expr { round(0.5 * $dbu) }]
set groups {}
for { set row 0 } { $row * $tile < [$core yMax] } { incr row } {
  for { set column 0 } { $column * $tile < [$core xMax] } { incr column } {
    set x0 [expr { max($column * $tile, [$core xMin]) }]
    set x1 [expr { min(($column + 1) * $tile, [$core xMax]) }]
    set y0 [expr { max($row * $tile, [$core yMin]) }]
    set y1 [expr { min(($row + 1) * $tile, [$core yMax]) }]
    if { $y1 - $y0 < 10 * $dbu } {
      continue
    }
    set y [expr { ($y0 + $y1) / 2 }]
    set best_width 0
    set run_start ""
    for { set x $x0 } { $x < $x1 + $step } { incr x $step } {
      set x [expr { min($x, $x1) }]
      set clear [expr { $x < $x1 && ![overlaps [list $x $y [expr { $x + 1 }] [expr { $y + 1 }]] $blocked] }]
      if { $clear && $run_start == "" } {
        set run_start $x
      } elseif { !$clear && $run_start != "" } {
        if { $x - $run_start > $best_width } {
          set best_width [expr { $x - $run_start }]
          set best_x [expr { ($run_start + $x) / 2 }]
        }
        set run_start ""
      }
    }
    if { $best_width >= 8 * $dbu } {
      lappend groups [list [format "t%02d_%02d" $column $row] [list $best_x $y] $core_clock $spread_set R]
    }
  }
}
# The swap group stands in two halves, each with half of every count, so
# that revision B's cones find spares at both ends of the swap control's
# decision: one beside the frame-distance registers (the pending map's MFI,
# its valid flag and the load), one beside the map registers (the pending,
# active and upcoming masks). Each half sits at the middle of its registers
# and the gates of their fan-in up to four levels back. A single group at
# the middle of all the unit's registers lay 30 um from the frame-distance
# side, and revision B's new loads there needed slew repair on a dozen nets.
proc fanin_gates { roots depth } {
  set seen [dict create]
  set frontier $roots
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
          continue
        }
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set source [$driver getInst]
          if { [dict exists $seen [$source getName]] || [[$source getMaster] isBlock] ||
               [$source findITerm CLK] != "NULL" } {
            continue
          }
          dict set seen [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return [dict values $seen]
}
proc swap_side { flops pattern } {
  set roots {}
  foreach inst $flops {
    if { [regexp $pattern [$inst getName]] } {
      lappend roots $inst
    }
  }
  if { [llength $roots] == 0 } {
    error "spares: no swap control register matches $pattern"
  }
  set gates [fanin_gates $roots 4]
  puts "spares: swap control side of [llength $roots] registers and [llength $gates] gates of their fan-in"
  return [centroid [concat $roots $gates]]
}
proc half_set { contents part } {
  set half {}
  foreach {type count} $contents {
    lappend half $type [expr { $part == 0 ? ($count + 1) / 2 : $count / 2 }]
  }
  return $half
}
# The swap group's gates are SLVT, because revision B's cones there end on
# the frame-distance paths into the upcoming map, which a metal-only change
# cannot size. Its flops stay RVT like the design's.
lappend groups [list swap [swap_side $core_flops {^u_swap\.(pending_mfi|pending_valid|swap_load)}] $core_clock \
  [half_set $swap_set 0] SL]
lappend groups [list swap [swap_side $core_flops {^u_swap\.(pending_mask|active_mask|upcoming_mask)}] $core_clock \
  [half_set $swap_set 1] SL]
lappend groups [list apb [centroid $apb_flops] $apb_clock $apb_set R]

# INSERTION
# Each group is laid out as a rough block around its place, and stays FIRM
# through the main global placement. The resize hook frees it for
# legalization. Inputs go to tie cells of the group, outputs stay open, and
# every gate and tie net is dont_touch so that repair leaves them alone. The
# flops stay free, because the tree builder must connect their clocks.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_x [expr { round(1.08 * $dbu) }]
set pitch_y [expr { 2 * $row_height }]
set spare_count 0
set spare_area 0.0
set type_counts {}
set name_next {}
foreach group $groups {
  lassign $group label place clock contents threshold
  lassign $place centre_x centre_y
  set cells {}
  foreach {type count} $contents {
    set vt [expr { [string match SDFH* $type] ? "R" : $threshold }]
    set master [$db findMaster ${type}_ASAP7_75t_$vt]
    if { $master == "NULL" } {
      error "spares: no master ${type}_ASAP7_75t_$vt"
    }
    for { set n 0 } { $n < $count } { incr n } {
      dict incr name_next "$label/$type"
      set k [expr { [dict get $name_next "$label/$type"] - 1 }]
      set inst [odb::dbInst_create $block $master [format "spare_%s_%s_%d" $label [string tolower $type] $k]]
      lappend cells $inst
      dict incr type_counts $type
      set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    }
  }
  set ties {}
  set tie_nets {}
  set tie_net "NULL"
  set loads 0
  foreach inst $cells {
    if { $tie_net == "NULL" || $loads >= $tie_loads } {
      dict incr name_next "$label/tie"
      set t [expr { [dict get $name_next "$label/tie"] - 1 }]
      set tie [odb::dbInst_create $block $tie_master [format "spare_%s_tie_%d" $label $t]]
      set tie_net [odb::dbNet_create $block [format "spare_%s_tied_%d" $label $t]]
      [$tie findITerm L] connect $tie_net
      $tie setDoNotTouch 1
      lappend ties $tie
      lappend tie_nets $tie_net
      set loads 0
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch -- [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $tie_net }
      }
    }
    if { [$inst findITerm CLK] == "NULL" } {
      $inst setDoNotTouch 1
    }
    incr loads
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  set all [concat $ties $cells]
  set side [expr { int(ceil(sqrt([llength $all]))) }]
  set index 0
  foreach inst $all {
    set x [expr { $centre_x + ($index % $side - $side / 2) * $pitch_x }]
    set y [expr { $centre_y + ($index / $side - $side / 2) * $pitch_y }]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  incr spare_count [llength $cells]
  puts [format "spares: group %-7s %3d cells and %2d ties at %7.2f %7.2f um" $label [llength $cells] \
    [llength $ties] [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]]
}

set logic 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]] } {
    incr logic
  }
}
puts [format "spares: %d cells in %d groups, %.1f um2, %.2f%% of the %d other cells" $spare_count \
  [llength $groups] $spare_area [expr { 100.0 * $spare_count / $logic }] $logic]
dict for {type count} $type_counts {
  puts [format "spares: %-8s %4d" $type $count]
}
