set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAIN_FILE)
set core_chains $::env(SCAN_CORE_CHAINS)
set core_length $::env(SCAN_CORE_LENGTH)
set spread $::env(SCAN_LENGTH_SPREAD)
set report [open $::env(SCAN_REPORT) w]

proc say { line } {
  global report
  puts $line
  puts $report $line
  flush $report
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
if { ![file readable $netlist] } {
  say "SCAN FAIL: cannot read $netlist"
  exit 1
}
read_verilog $netlist
link_design $::env(SCAN_TOP)
set block [ord::get_db_block]

# CELL KINDS
proc cell_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
    return scan
  }
  if { [regexp {^(CK)?INV} $master] } {
    return inverter
  }
  # The stitch ends each chain on an AND with scan_en in front of its port,
  # which passes the chain unchanged in shift.
  if { [regexp {^(BUF|HB|AND2)} $master] } {
    return buffer
  }
  if { [regexp {^ICG} $master] } {
    return gate
  }
  return other
}

proc input_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# CLOCK ROOTS
# A clock pin is followed back through buffers, inverters and clock gates to
# an input port.
set roots [dict create]
proc clock_root { net } {
  global roots
  set key [$net getName]
  if { [dict exists $roots $key] } {
    return [dict get $roots $key]
  }
  set root "none"
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set root [$bterm getName]
    }
  }
  if { $root == "none" } {
    set driver [net_driver $net]
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      switch [cell_kind $inst] {
        buffer - inverter { set from [input_pin $inst] }
        gate { set from [$inst findITerm CLK] }
        default { set from NULL }
      }
      if { $from != "NULL" && [$from getNet] != "NULL" } {
        set root [clock_root [$from getNet]]
      }
    }
  }
  dict set roots $key $root
  return $root
}

# NEXT LINK
# The stitch joins QN to the next SI, and repair may have put buffers or
# inverters between them that also feed the logic. Every path through those
# is searched, and exactly one SI or scan_out must be found.
proc next_links { net inverted depth } {
  set found {}
  if { $depth > 32 } {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
      lappend found [list port $index $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    if { $kind == "scan" && [[$iterm getMTerm] getName] == "SI" } {
      lappend found [list flop $inst $inverted]
    } elseif { $kind == "buffer" || $kind == "inverter" } {
      set out [output_net $inst]
      if { $out != "NULL" } {
        set flip [expr { $kind == "inverter" ? !$inverted : $inverted }]
        lappend found {*}[next_links $out $flip [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

# TRACE
set scan_flops {}
foreach inst [$block getInsts] {
  if { [cell_kind $inst] == "scan" } {
    lappend scan_flops [$inst getName]
  }
}
set scan_ins {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend scan_ins $index
  }
}
set scan_ins [lsort -integer $scan_ins]
set chain_count [llength $scan_ins]
if { $chain_count == 0 } {
  say "SCAN FAIL: $netlist has no scan_in port"
  exit 1
}

set faults {}
set placed [dict create]
set rows {}
foreach index $scan_ins {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inverted 0
  set clocks {}
  set last "scan_in\[$index\]"
  set end ""
  if { $net == "NULL" } {
    lappend faults "chain $index has nothing on scan_in\[$index\]"
  }
  while { $net != "NULL" } {
    set links [next_links $net $inverted 0]
    if { [llength $links] != 1 } {
      if { [llength $links] == 0 } {
        lappend faults "chain $index is broken after $last: it reaches no SI and no scan_out"
      } else {
        lappend faults "chain $index forks after $last into [llength $links] branches"
      }
      break
    }
    lassign [lindex $links 0] kind target inverted
    if { $kind == "port" } {
      set end $target
      break
    }
    set name [$target getName]
    if { [dict exists $placed $name] } {
      lappend faults "chain $index reaches $name, which is already in chain [dict get $placed $name]"
      break
    }
    dict set placed $name $index
    incr length
    set inverted [expr { !$inverted }]
    set clock_net [[$target findITerm CLK] getNet]
    set clock [expr { $clock_net == "NULL" ? "none" : [clock_root $clock_net] }]
    if { [lsearch -exact $clocks $clock] < 0 } {
      lappend clocks $clock
    }
    set last $name
    set net [[$target findITerm QN] getNet]
    if { $net == "NULL" } {
      lappend faults "chain $index is broken after $last: QN is not connected"
    }
  }
  if { $end != "" && $end != $index } {
    lappend faults "chain $index ends on scan_out\[$end\]"
  }
  if { [llength $clocks] > 1 } {
    lappend faults "chain $index mixes clocks: [join $clocks {, }]"
  }
  lappend rows [list $index $length $inverted [join $clocks ,] $end]
}

# PLAN
set core_seen 0
set apb_seen 0
set shortest [expr { round($core_length * (1 - $spread)) }]
set longest [expr { round($core_length * (1 + $spread)) }]
foreach row $rows {
  lassign $row index length inverted clock end
  switch -- $clock {
    core_clk {
      incr core_seen
      if { $length < $shortest || $length > $longest } {
        lappend faults "chain $index holds $length flops, outside $shortest to $longest"
      }
    }
    pclk {
      incr apb_seen
    }
    default {
      if { $length > 0 && [string first , $clock] < 0 } {
        lappend faults "chain $index is clocked by $clock"
      }
    }
  }
}
if { $core_seen != $core_chains || $apb_seen != 1 } {
  lappend faults "$core_seen chains on core_clk and $apb_seen on pclk, expected $core_chains and 1"
}
set orphans [expr { [llength $scan_flops] - [dict size $placed] }]
if { $orphans > 0 } {
  set sample {}
  foreach name $scan_flops {
    if { ![dict exists $placed $name] } {
      lappend sample $name
      if { [llength $sample] == 3 } {
        break
      }
    }
  }
  lappend faults "$orphans scan flops are on no chain, such as [join $sample {, }]"
}

# REPORT
say [format "%-6s %7s %9s  %-10s %s" chain flops inverted clock end]
foreach row $rows {
  lassign $row index length inverted clock end
  say [format "%-6d %7d %9s  %-10s %s" $index $length [expr { $inverted ? "yes" : "no" }] $clock \
    [expr { $end == "" ? "-" : "scan_out\[$end\]" }]]
}
set spares 0
set spares_chained 0
foreach name $scan_flops {
  if { [string match spare_* $name] } {
    incr spares
    incr spares_chained [dict exists $placed $name]
  }
}
say "[llength $scan_flops] scan flops, [dict size $placed] on chains"
say "$spares spare flops, $spares_chained on chains"

set out [open $chain_file w]
foreach row $rows {
  lassign $row index length inverted
  puts $out "$length $inverted"
}
close $out

foreach fault $faults {
  say "SCAN FAULT: $fault"
}
if { [llength $faults] > 0 } {
  say "SCAN FAIL: [llength $faults] faults in $chain_count chains"
  exit 1
}
say "SCAN TRACE PASS: $chain_count chains"
