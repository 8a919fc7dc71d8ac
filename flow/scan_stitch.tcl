set block [ord::get_db_block]

# FIRST PLACEMENT
# The chains are ordered by location, so the cells get a coarse global
# placement first. The main placement runs again after stitching.
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

# SPARE CELLS
# The spares go in before stitching, so that their flops join the chains.
source [file join [file dirname [info script]] spares.tcl]

# CLOCK DOMAINS
proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_root { net } {
  global clock_roots
  set start [$net getName]
  if { [dict exists $clock_roots $start] } {
    return [dict get $clock_roots $start]
  }
  set root ""
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set root [$bterm getName]
      }
    }
    if { $root != "" } {
      break
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" } {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set clock_roots $start $root
  return $root
}

proc data_source_flop { net } {
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm CLK] != "NULL" } {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set ::clock_roots {}
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes, through buffers and inverters only, from a flop of
# the other clock is the first stage of a synchronizer. No chain may end on
# one, because its scan_out path would count as a second crossing.
set domain {}
set ::first_stage {}
foreach inst $flops {
  dict set domain [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
}
foreach inst $flops {
  set source [data_source_flop [[$inst findITerm D] getNet]]
  set stage 0
  if { $source != "" } {
    set source_root [clock_root [[$source findITerm CLK] getNet]]
    set stage [expr { $source_root != "" && $source_root != [dict get $domain [$inst getName]] }]
  }
  dict set ::first_stage [$inst getName] $stage
}

# CHAIN ORDER
# Flops are walked in a serpentine over 10 um columns from west to east, and
# the walk is cut into chains of equal length, fifteen on core_clk and one
# on pclk.
proc serpentine { insts } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr { int($x / (10 * $dbu)) }]
    set along [expr { $column % 2 ? -$y : $y }]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_flops {}
set apb_flops {}
foreach inst $flops {
  switch -- [dict get $domain [$inst getName]] {
    core_clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { error "scan: [$inst getName] has no clock from a port" }
  }
}
set chains {}
set core_order [serpentine $core_flops]
set count [llength $core_order]
for { set k 0 } { $k < 15 } { incr k } {
  lappend chains [lrange $core_order [expr { $k * $count / 15 }] [expr { ($k + 1) * $count / 15 - 1 }]]
}
lappend chains [serpentine $apb_flops]

# PORT ENDS
# scan_in and scan_out keep their port budgets in the functional mode, and
# the SI pins have a setup check even with SE low. Each chain therefore
# starts and ends on the free flop nearest its own pins on the west edge.
# An end flop is never a synchronizer first stage.
proc nearest_flop { port candidates taken skip_first_stage } {
  global first_stage
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set best ""
  set best_distance 0
  foreach inst $candidates {
    set name [$inst getName]
    if { [dict exists $taken $name] || ($skip_first_stage && [dict get $first_stage $name]) } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set taken {}
set ends {}
set index 0
foreach chain $chains {
  set candidates [expr { $index < 15 ? $core_flops : $apb_flops }]
  set head [nearest_flop "scan_in\[$index\]" $candidates $taken 0]
  dict set taken [$head getName] 1
  set tail [nearest_flop "scan_out\[$index\]" $candidates $taken 1]
  dict set taken [$tail getName] 1
  lappend ends [list $head $tail]
  incr index
}
set index 0
foreach chain $chains {
  set body {}
  foreach inst $chain {
    if { ![dict exists $taken [$inst getName]] } {
      lappend body $inst
    }
  }
  lassign [lindex $ends $index] head tail
  lset chains $index [concat [list $head] $body [list $tail]]
  incr index
}

# STITCH
proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_drivers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "" } {
      return
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if { [llength $inputs] > 1 } {
      return
    }
    set next [expr { [llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL" }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if { $tied != "NULL" } {
    remove_dead_drivers $tied
  }

  # The chain end is gated by scan_en, so that scan_out stays low in the
  # functional mode as the interface requires and follows the chain in shift.
  # The port buffer is added here and kept from buffer removal, because
  # port buffering passes over an output that is constant under the
  # functional case analysis.
  set location [[lindex $chain end] getLocation]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  foreach inst [list $gate $buffer] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  }
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1
  $scan_out connect $port_net
  set last [lindex $chain end]
  puts [format "scan chain %2d: %5d flops on %s, last %s" $index [llength $chain] \
    [dict get $domain [$last getName]] [$last getName]]
  incr index
}
