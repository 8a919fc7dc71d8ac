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

proc clock_port { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Buffers and inverters that repair put on a chain or on scan_en are looked
# through, back to the driving flop or port and forward to the next flop.
proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 && [$inst findITerm CLK] == "NULL" ? [lindex $inputs 0] : "" }]
}

proc source_of { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set input [single_input [$driver getInst]]
    if { $input == "" } {
      return "pin [[$driver getMTerm] getName]"
    }
    set net [$input getNet]
  }
  return ""
}

proc fed_by_chain { net } {
  set source [source_of $net]
  return [expr { [string match "port scan_in*" $source] || $source == "pin QN" }]
}

proc feeds_chain { net } {
  set queue [list $net]
  for { set depth 0 } { $depth < 64 && [llength $queue] > 0 } { incr depth } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" || [string match scan_out_gate_* [$inst getName]] } {
        return 1
      }
      if { [single_input $inst] != "" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# SPARES
set flops 0
set gates 0
set ties 0
set off_clock {}
set off_chain {}
set used_gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { [string match spare_*_tie_* $name] } {
    incr ties
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin != "NULL" } {
    incr flops
    if { [clock_port [$clock_pin getNet]] ni {core_clk pclk} } {
      lappend off_clock $name
    }
    if { ![fed_by_chain [[$inst findITerm SI] getNet]] || ![feeds_chain [[$inst findITerm QN] getNet]] \
           || [source_of [[$inst findITerm SE] getNet]] != "port scan_en" } {
      lappend off_chain $name
    }
    continue
  }
  incr gates
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![string match spare_*_tied_* [[$iterm getNet] getName]] } {
      incr used_gates
      break
    }
  }
}
verdict [expr { $flops > 0 && $gates > 0 && $ties > 0 }] spare-cells "$flops flops, $gates gates, $ties tie cells"
verdict [expr { [llength $off_clock] == 0 }] spare-clocks \
  "[expr { $flops - [llength $off_clock] }] of $flops spare flops on a clock port's tree [lrange $off_clock 0 4]"
verdict [expr { [llength $off_chain] == 0 }] spare-chains \
  "[expr { $flops - [llength $off_chain] }] of $flops spare flops linked into a scan chain on scan_en [lrange $off_chain 0 4]"
puts "spare gates with an input off their tie net: $used_gates"
puts "$failures checks failed"
exit [expr { $failures > 0 }]
