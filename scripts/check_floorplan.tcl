set root [file dirname [file dirname [file normalize [info script]]]]
set pin_order_file [expr { [info exists ::env(CHECK_PIN_ORDER)] ? $::env(CHECK_PIN_ORDER) : "$root/flow/pin_order.txt" }]
set config_file [expr { [info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/config.mk" }]
set failures 0

proc verdict { ok name detail } {
  global failures
  puts [format "%s %-14s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr { [$core dx] / $dbu }]
set core_height [expr { [$core dy] / $dbu }]

# SETTINGS
set settings {}
set channel [open $config_file r]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
set top_layer [expr { [dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset" }]
verdict [expr { $top_layer == "M7" }] layers "signals up to $top_layer in [file tail $config_file]"
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
verdict [expr { $halo_x >= 2 && $halo_y >= 2 }] halo-setting "row halo $halo_x x $halo_y um around the SRAMs"

# OUTLINE
set core_ratio [expr { $core_width / $core_height }]
set die_ratio [expr { [$die dx] / double([$die dy]) }]
verdict [expr { abs($core_ratio - 1.5) < 0.01 && abs($die_ratio - 1.5) < 0.01 }] aspect \
  [format "core %.2f x %.2f um (%.3f:1), die %.3f:1" $core_width $core_height $core_ratio $die_ratio]

set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set srams {}
set placed_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set sram_area [expr { $sram_area + $area }]
    lappend srams $inst
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master getType] != "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [$inst isPlaced] } {
      incr placed_cells
    }
  }
}
set placed [expr { $cells > 0 && $placed_cells == $cells }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $sram_area) / ($core_width * $core_height) }]
set detail [format "%.1f%% (cells %.0f, taps %.0f, SRAMs %.0f um2)" $utilization $cell_area $tap_area $sram_area]
if { $placed } {
  verdict 1 utilization "$detail after placement"
} else {
  verdict [expr { abs($utilization - 46.0) <= 1.0 }] utilization "$detail at the floorplan, 46% wanted"
}

# SRAMS
if { ![info exists ::env(CHECK_MEMBERS)] || ![string is integer -strict $::env(CHECK_MEMBERS)] } {
  error "floorplan check: CHECK_MEMBERS gives no member count"
}
set members $::env(CHECK_MEMBERS)
set core_x1 [expr { [$core xMax] / $dbu }]
set core_y1 [expr { [$core yMax] / $dbu }]
set bad_orient 0
set bad_pins 0
set bad_north 0
foreach inst $srams {
  if { [$inst getOrient] != "R0" } {
    incr bad_orient
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      if { [[lindex $shape 1] xMin] != [$box xMin] } {
        incr bad_pins
      }
    }
  }
  set top [expr { [$box yMax] / $dbu }]
  set lower_top [expr { $top + [$box dy] / $dbu }]
  if { abs($top - $core_y1) > 0.001 && ($lower_top > $core_y1 - 0.001 || $lower_top < $core_y1 - 2.0) } {
    incr bad_north
  }
}
verdict [expr { [llength $srams] == $members && $bad_orient == 0 }] sram-orient \
  "[llength $srams] SRAMs for $members members, $bad_orient not in R0"
verdict [expr { $bad_pins == 0 }] sram-pins "$bad_pins SRAM signal pin shapes off the west edge"
verdict [expr { $bad_north == 0 }] sram-north "$bad_north SRAMs not in a column flush with the north edge (stacked less than 2 um apart)"

# Member m stands in column m / 2 from the west, high where m is odd, but
# in the east column member 10 stands high and member 11 below it.
set column_x {}
set slot_faults {}
foreach inst $srams {
  if { ![regexp {^g_member\\?\[(\d+)\\?\]\.} [$inst getName] -> member] } {
    lappend slot_faults "[$inst getName] belongs to no member"
    continue
  }
  set box [$inst getBBox]
  set column [expr { $member / 2 }]
  dict lappend column_x $column [$box xMin]
  set high [expr { $column == 5 ? $member == 10 : $member % 2 == 1 }]
  set is_high [expr { abs([$box yMax] / $dbu - $core_y1) <= 0.001 }]
  if { $high != $is_high } {
    lappend slot_faults "member $member [expr { $is_high ? "high" : "low" }]"
  }
}
set previous -1
foreach column [lsort -integer [dict keys $column_x]] {
  set xs [lsort -unique [dict get $column_x $column]]
  if { [llength $xs] != 1 || [lindex $xs 0] <= $previous } {
    lappend slot_faults "column $column out of place"
  }
  set previous [lindex $xs end]
}
verdict [expr { [llength $slot_faults] == 0 }] sram-slots \
  "[llength $slot_faults] SRAMs off their member's slot[expr { [llength $slot_faults] ? ": [join [lrange $slot_faults 0 4] {, }]" : "" }]"

# KEEP-OUTS
# No row and no cell may come within the halo of an SRAM.
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $srams {
    set box [$inst getBBox]
    if { [$row_box xMax] > [$box xMin] - $halo_x * $dbu && [$row_box xMin] < [$box xMax] + $halo_x * $dbu
         && [$row_box yMax] > [$box yMin] - $halo_y * $dbu && [$row_box yMin] < [$box yMax] + $halo_y * $dbu } {
      incr intrusions
    }
  }
}
verdict [expr { $intrusions == 0 }] keep-out "$intrusions rows inside an SRAM halo"

# PINS
proc expand { line } {
  if { [regexp {^(\w+)\[\*\]$} $line -> base] } {
    set width 0
    while { [[ord::get_db_block] findBTerm "$base\[$width\]"] != "NULL" } {
      incr width
    }
    set line "$base\[[expr { $width - 1 }]:0\]"
  }
  if { ![regexp {^(\w+)(\[(\d+):(\d+)\])?$} $line -> base range msb lsb] } {
    return [list "?$line"]
  }
  if { $range == "" } {
    return [list $base]
  }
  set names {}
  set step [expr { $msb >= $lsb ? -1 : 1 }]
  for { set bit $msb } { $bit != $lsb + $step } { incr bit $step } {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set sections {}
set channel [open $pin_order_file r]
while { [gets $channel line] >= 0 } {
  set line [string trim [regsub {#.*} $line ""]]
  if { $line == "" } {
    continue
  }
  if { [llength $line] == 4 } {
    lappend sections [list {*}$line {}]
  } else {
    lset sections end 4 [concat [lindex $sections end 4] [expand $line]]
  }
}
close $channel

set pin_faults {}
set listed {}
foreach section $sections {
  lassign $section edge layer from to names
  set length [expr { $edge == "bottom" ? [$die dx] : [$die dy] }]
  set previous -1
  foreach name $names {
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" } {
      lappend pin_faults "$name is no port"
      continue
    }
    set shapes [[lindex [$bterm getBPins] 0] getBoxes]
    set shape [lindex $shapes 0]
    set shape_layer [[$shape getTechLayer] getName]
    if { $edge == "bottom" } {
      set on_edge [expr { [$shape yMin] == [$die yMin] }]
      set along [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    } else {
      set on_edge [expr { [$shape xMin] == [$die xMin] }]
      set along [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    }
    if { !$on_edge || $shape_layer != $layer } {
      lappend pin_faults "$name not on the $edge edge in $layer"
    }
    if { $along <= $previous } {
      lappend pin_faults "$name out of order"
    }
    if { $along < $from * $length || $along > $to * $length } {
      lappend pin_faults "$name outside its stretch of the $edge edge"
    }
    set previous $along
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]] } {
    lappend pin_faults "[$bterm getName] not in the pin order"
  }
}
verdict [expr { [llength $pin_faults] == 0 }] pins \
  "[dict size $listed] ports against [file tail $pin_order_file][expr { [llength $pin_faults] ? ": [join [lrange $pin_faults 0 4] {, }]" : "" }]"

if { !$placed } {
  puts "floorplan check: $failures failed"
  exit [expr { $failures > 0 }]
}

# SLICES IN THEIR CHANNELS
set outside 0
set slice_cells 0
foreach inst [$block getInsts] {
  if { ![regexp {^g_member\\?\[(\d+)\\?\]\.u_slice\.} [$inst getName] -> member] || [[$inst getMaster] isBlock] } {
    continue
  }
  incr slice_cells
  set group [$inst getGroup]
  if { $group == "NULL" } {
    incr outside
    continue
  }
  set region [$group getRegion]
  set box [$inst getBBox]
  set inside 0
  foreach boundary [$region getBoundaries] {
    if { [$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
         && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax] } {
      set inside 1
    }
  }
  if { !$inside } {
    incr outside
  }
}
verdict [expr { $slice_cells > 0 && $outside == 0 }] slices "$outside of $slice_cells slice cells outside their channel region"

# SCAN CHAINS
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        set clock_pin [$inst findITerm CLK]
        if { $clock_pin == "NULL" } {
          set clock_pin [$inst findITerm A]
        }
        if { $clock_pin != "NULL" } {
          set next [$clock_pin getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A buffer or an inverter has one signal input, one output and no clock.
proc repeater { inst } {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$mterm getName] == "CLK" } {
      return 0
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } elseif { [$mterm getIoType] == "OUTPUT" } {
      incr outputs
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

# The last flop of a chain reaches scan_out through an AND with scan_en.
proc from_scan_enable { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == "scan_en" }]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [repeater [$iterm getInst]] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return 0
}

proc scan_out_gate { inst pin } {
  if { ![string match AND2* [[$inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != [[$pin getMTerm] getName] } {
      return [from_scan_enable [$iterm getNet]]
    }
  }
  return 0
}

# Repair may have put buffers and inverters into the chains, so each link
# is followed through them to the next SI pin or to the scan_out port. A
# link can hang on a broadcast net, whose repeater tree was 15 deep.
proc scan_successor { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 32 && [llength $frontier] } { incr depth } {
    set next_frontier {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" } {
          return [list flop $inst]
        }
        if { [repeater $inst] || [scan_out_gate $inst $iterm] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next_frontier [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# A flop fed through buffers and inverters alone from a flop of the other
# clock is a synchronizer first stage.
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    if { [$driver findITerm CLK] != "NULL" } {
      return [expr { [clock_root [[$driver findITerm CLK] getNet]] != [clock_root [[$inst findITerm CLK] getNet]] }]
    }
    if { ![repeater $driver] } {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set chained {}
set chain_faults {}
set domains {}
for { set index 0 } { $index < 16 } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set end ""
  set last ""
  while { $net != "NULL" } {
    lassign [scan_successor $net] kind next
    if { $kind != "flop" } {
      set end $next
      break
    }
    if { [dict exists $chained [$next getName]] } {
      lappend chain_faults "chain $index loops"
      break
    }
    dict set chained [$next getName] $index
    dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if { $end != "scan_out\[$index\]" } {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  if { [dict size $clocks] != 1 } {
    lappend chain_faults "chain $index has clocks [dict keys $clocks]"
  }
  if { $last != "" && [first_stage $last] } {
    lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
  }
  dict lappend domains [lindex [dict keys $clocks] 0] $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^u_\w+_reset_sync\.} [$inst getName]] && [dict exists $chained [$inst getName]] } {
    lappend chain_faults "[$inst getName] is a reset synchronizer stage in a chain"
  }
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $chained [$inst getName]] } {
      lappend chain_faults "[$inst getName] in no chain"
    }
  }
}
set core_chains [expr { [dict exists $domains core_clk] ? [llength [dict get $domains core_clk]] : 0 }]
set apb_chains [expr { [dict exists $domains pclk] ? [llength [dict get $domains pclk]] : 0 }]
if { $core_chains != 15 || $apb_chains != 1 } {
  lappend chain_faults "$core_chains chains on core_clk and $apb_chains on pclk"
}
verdict [expr { [llength $chain_faults] == 0 }] scan-chains \
  "$scan_flops scan flops, lengths [join [dict values $domains] { }][expr { [llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {, }]" : "" }]"

# SOUTH BAND
# Each unit's cells must lie in the band on the average, the ingress under
# the deframer pins, LCAS and alignment west of the centre, the crossbar and
# swap control near it, the egress east of it and the registers at the west
# edge.
set die_width [expr { [$die dx] / $dbu }]
set column_floor [$core yMax]
foreach inst $srams {
  set column_floor [expr { min($column_floor, [[$inst getBBox] yMin]) }]
}
set column_floor [expr { $column_floor / $dbu }]
set band_rules {
  u_ingress  0.00 0.47
  u_lcas     0.00 0.50
  u_align    0.00 0.50
  u_crossbar 0.35 0.65
  u_swap     0.30 0.65
  u_egress   0.50 1.00
  u_apb      0.00 0.20
  u_regs     0.00 0.20
}
set sums {}
foreach inst [$block getInsts] {
  if { [regexp {^(u_[a-z]+)\.} [$inst getName] -> unit] && [lsearch -exact $band_rules $unit] >= 0 } {
    lassign [$inst getLocation] x y
    dict incr sums "$unit count"
    dict set sums "$unit x" [expr { [expr { [dict exists $sums "$unit x"] ? [dict get $sums "$unit x"] : 0 }] + $x / $dbu }]
    dict set sums "$unit y" [expr { [expr { [dict exists $sums "$unit y"] ? [dict get $sums "$unit y"] : 0 }] + $y / $dbu }]
  }
}
set band_faults {}
set band_places {}
foreach {unit low high} $band_rules {
  if { ![dict exists $sums "$unit count"] } {
    lappend band_faults "$unit missing"
    continue
  }
  set count [dict get $sums "$unit count"]
  set x [expr { [dict get $sums "$unit x"] / $count }]
  set y [expr { [dict get $sums "$unit y"] / $count }]
  lappend band_places [format "%s %.0f,%.0f" $unit $x $y]
  if { $x < $low * $die_width || $x > $high * $die_width || $y > $column_floor } {
    lappend band_faults "$unit at [format %.0f,%.0f $x $y]"
  }
}
verdict [expr { [llength $band_faults] == 0 }] south-band \
  "[join $band_places {, }][expr { [llength $band_faults] ? ": [join $band_faults {, }]" : "" }]"

# SPARES BESIDE THE SWAP CONTROL
# Revision B is a metal-only change on the swap group's spares, which go in
# at the first global placement, so a floorplan database has none yet.
set swap_box ""
foreach inst [$block getInsts] {
  if { [string match u_swap.* [$inst getName]] } {
    set box [$inst getBBox]
    if { $swap_box == "" } {
      set swap_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $swap_box x0 y0 x1 y1
      set swap_box [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    }
  }
}
if { !$placed } {
  puts "swap-spares: judged after placement, when the spares are in"
} elseif { $swap_box == "" } {
  verdict 0 swap-spares "no u_swap cells found"
} else {
  set margin [expr { 20 * $dbu }]
  lassign $swap_box x0 y0 x1 y1
  set near 0
  set total 0
  foreach inst [$block getInsts] {
    if { ![string match spare_swap_* [$inst getName]] || [string match spare_swap_tie_* [$inst getName]] } {
      continue
    }
    incr total
    lassign [$inst getLocation] x y
    if { $x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin } {
      incr near
    }
  }
  verdict [expr { $total >= 200 && $near == $total }] swap-spares \
    "$near of $total swap-group spares within 20 um of the swap control's cells, 200 or more wanted"
}

puts "floorplan check: $failures failed"
exit [expr { $failures > 0 }]
