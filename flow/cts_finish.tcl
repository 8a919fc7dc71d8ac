source [file join [file dirname [info script]] sram_lead.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGIONS BACK
dict for {name definition} $::saved_regions {
  lassign $definition boxes members
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if { $inst != "NULL" } {
      $group addInst $inst
    }
  }
}

# CLOCK NET RULES
# The tree builder gives its upper levels a double-spacing rule, and the
# SRAM clock chains inherit it from the net they tap. Neither estimate
# sees that rule, so those nets came out faster once extracted than the
# rest of the tree, and the SRAM leads moved either way from the figures
# they were trimmed on. Every clock net is routed with the default rule.
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "cts: non-default rule taken off $cleared clock nets"

# PORT BUDGETS
# The port delays count from the mean arrival at the registers, so the
# constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin is driven by an RVT buffer of its own beside the pin.
# Its input taps the latest net of the register tree that still reaches it
# about 70 ps ahead of the slice registers at FF, through relay buffers at
# most 150 um apart, since the upper SRAMs have their clock pins at the
# north edge, far from the early nets. A chain that comes out late is built
# again from an earlier net, with the error of the first estimate added,
# and in SLVT where a second try is needed or no earlier net helps.
set ::tap_lead 70.0
set taps [clock_taps]

set references {}
set hookup {}
foreach macro [sram_macros] {
  set pins [sram_reference_clocks $macro]
  dict set references $macro $pins
  set early 0.0
  foreach name $pins {
    set early [expr { $early + [get_property [get_pins $name] arrival_min_rise] }]
  }
  set target [expr { $early / [llength $pins] - $::tap_lead }]
  set box [[[sta::sta_to_db_inst [get_cells $macro]] findITerm clk] getBBox]
  set x [expr { [$box xMin] / double($dbu) - 3.0 }]
  set y [expr { [$box yMin] / double($dbu) }]
  lassign [choose_tap $taps $x $y $target] tap estimate
  set chain [build_chain $macro $tap $x $y]
  dict set hookup $macro [list $target $x $y $tap $estimate $chain 0.0 L]
}

for { set round 0 } { $round < 6 } { incr round } {
  estimate_parasitics -placement
  set changed 0
  dict for {macro state} $hookup {
    lassign $state target x y tap estimate chain bias vt
    lassign [sram_lead $macro [dict get $references $macro]] fast slow
    if { $fast < $::lead_low && $vt == "L" } {
      set arrival [get_property [get_pins $macro/clk] arrival_min_rise]
      if { $bias != 0.0 } {
        set vt SL
      }
      set bias [expr { $bias + $arrival - $estimate }]
      drop_chain $macro $chain
      set previous [lindex $tap 0]
      lassign [choose_tap $taps $x $y [expr { $target - $bias }]] tap estimate
      set estimate [expr { $estimate + $bias }]
      if { [lindex $tap 0] == $previous } {
        set vt SL
      }
      set chain [build_chain $macro $tap $x $y $vt]
      dict set hookup $macro [list $target $x $y $tap $estimate $chain $bias $vt]
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}

trim_leads $references {estimate_parasitics -placement}

# EARLIER TAPS
# A chain that has no delay buffer after the trim cannot lower its SS lead
# without losing as much at FF, so it is built again from the next earlier
# net and trimmed once more. An SRAM that was left on a level-2 net this
# way kept 62 ps at FF against 135 ps at SS on the routed layout.
set retapped 0
dict for {macro state} $hookup {
  lassign $state target x y tap estimate chain bias vt
  set names [lmap cell [chain_cells $macro] {$cell getName}]
  if { [lsearch -glob $names sram_clock_delay*] >= 0 } {
    continue
  }
  set earlier [earlier_tap $taps $x $y $tap]
  if { $earlier == "" } {
    continue
  }
  lassign $earlier tap estimate
  drop_chain $macro $names
  set chain [build_chain $macro $tap $x $y $vt]
  dict set hookup $macro [list $target $x $y $tap $estimate $chain $bias $vt]
  incr retapped
}
if { $retapped > 0 } {
  trim_leads $references {estimate_parasitics -placement}
}
dict for {macro state} $hookup {
  lassign $state target x y tap estimate chain
  puts [format "cts: %s taps %s through %d buffers" $macro [[lindex $tap 0] getName] [llength $chain]]
}
report_sram_leads $references

# TIMING REPAIR
# The setup repair leaves clock gate enables alone, so slew and load are
# repaired first: the enables of slice 1 missed by 40 ps behind an
# undersized driver of the long wire from the crossbar. Setup is repaired
# in the functional mode. Hold is repaired with scan_en free as well, so
# that the shift paths between neighbours in a chain get their hold
# buffers, and setup once more after them.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup

# LEGALIZE
# Repair and legalizing move the leads by a few ps, so they are trimmed once
# more before the last legalization.
source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
trim_leads $references {estimate_parasitics -placement}
source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK GATE ENABLES
# Cells on an enable path that still misses after legalizing are moved to
# SLVT, twice at most, since the setup repair passes over clock gating
# checks. The SLVT cells have the same size, so nothing moves.
for { set round 0 } { $round < 2 } { incr round } {
  set swapped 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set enable [get_pins [get_full_name [get_cells [$inst getName]]]/ENA]
    if { [get_property $enable slack_max] >= 0 } {
      continue
    }
    set path [find_timing_paths -to $enable -path_delay max]
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set master [get_property $cell ref_name]
      if { [regexp {^(.*)_(R|L)$} $master -> stem] && [get_lib_cells -quiet */${stem}_SL] != "" } {
        replace_cell $cell [get_lib_cells */${stem}_SL]
        incr swapped
      }
    }
  }
  if { $swapped == 0 } {
    break
  }
  estimate_parasitics -placement
}
report_sram_leads $references

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
