# SRAM CLOCK LEAD
# With the slow and the fast corner loaded, the late arrival at a pin is the
# one at SS and the early arrival the one at FF, both derated by 5%. The
# lead of an SRAM is the mean clock arrival at the slice registers that
# launch into its inputs or capture its read data, less its own.

proc sram_macros { } {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [get_full_name [get_cells [$inst getName]]]
    }
  }
  return [lsort -dictionary $macros]
}

proc sram_reference_clocks { macro } {
  set clock_pins {}
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if { [get_property $pin is_register_clock] && [string first "$macro/" [get_full_name $pin]] != 0 } {
      dict set clock_pins [get_full_name $pin] 1
    }
  }
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $clock_pins]
}

# Returns FF lead, SS lead, spread of the registers at FF, and the worst
# hold slack into the SRAM and out of it, in ps.
proc sram_lead { macro references } {
  set early_sum 0.0
  set late_sum 0.0
  set early_min 1e9
  set early_max -1e9
  foreach name $references {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set early_sum [expr { $early_sum + $early }]
    set late_sum [expr { $late_sum + [get_property $pin arrival_max_rise] }]
    set early_min [expr { min($early_min, $early) }]
    set early_max [expr { max($early_max, $early) }]
  }
  set count [llength $references]
  set clock [get_pins $macro/clk]
  set lead_fast [expr { $early_sum / $count - [get_property $clock arrival_min_rise] }]
  set lead_slow [expr { $late_sum / $count - [get_property $clock arrival_max_rise] }]
  set hold_in 1e9
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if { [get_name $pin] != "clk" } {
      set slack [get_property $pin slack_min]
      if { $slack != "INF" } {
        set hold_in [expr { min($hold_in, $slack) }]
      }
    }
  }
  set hold_out 1e9
  set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set slack [get_property $pin slack_min]
    if { $slack != "INF" } {
      set hold_out [expr { min($hold_out, $slack) }]
    }
  }
  return [list $lead_fast $lead_slow [expr { $early_max - $early_min }] $hold_in $hold_out]
}

proc report_sram_leads { references } {
  puts [format "%-34s %5s %8s %8s %8s %8s %8s" SRAM regs "FF lead" "SS lead" "FF sprd" "hold in" "hold out"]
  dict for {macro pins} $references {
    lassign [sram_lead $macro $pins] fast slow spread hold_in hold_out
    puts [format "%-34s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $macro [llength $pins] $fast $slow $spread $hold_in $hold_out]
  }
}

# TRIMMING
# A chain is trimmed one cell at a time: a threshold swap of its driver, a
# relay or a delay buffer, or an RVT or LVT delay buffer (BUFx2) added at
# the driver input or taken out there. Every move changes the SS lead 2 to
# 4 times as much as the FF lead, and the moves differ in that ratio, so a
# pair of them can shift the two leads apart. Each round tries every move
# on the timer and undoes it, then applies the pair that leaves the most
# margin inside the window. An SRAM inside the window is left alone. The
# measure argument updates the parasitics before a round.
#
# The window below holds for the estimates before routing, and the routed
# trim sets its own. Where read_hold_min is set, the hold slack of the read
# data at SS must stay above it too.
set ::lead_low 63.0
set ::lead_high 75.0
set ::slow_high 140.0
set ::read_hold_min ""

proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc delay_buffer { inst } {
  return [expr { $inst ni {"" NULL} && [string match sram_clock_delay* [$inst getName]] }]
}

# Driver first, then the delay buffers and relays up to the tree.
proc chain_cells { macro } {
  set cells {}
  set inst [net_driver_inst [[sta::sta_to_db_pin [get_pins $macro/clk]] getNet]]
  while { $inst != "NULL" && [string match sram_clock_* [$inst getName]] } {
    lappend cells $inst
    set inst [net_driver_inst [[$inst findITerm A] getNet]]
  }
  return $cells
}

proc reference_means { pins } {
  set early 0.0
  set late 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set early [expr { $early + [get_property $pin arrival_min_rise] }]
    set late [expr { $late + [get_property $pin arrival_max_rise] }]
  }
  return [list [expr { $early / [llength $pins] }] [expr { $late / [llength $pins] }]]
}

# The early and late arrival at the SRAM clock pin, and the worst hold slack
# of its read data at SS where that is watched.
proc clock_state { macro } {
  set clock [get_pins $macro/clk]
  set hold 1e9
  if { $::read_hold_min != "" } {
    foreach path_end [find_timing_paths -from [get_cells $macro] -path_delay min -corner slow -group_path_count 1] {
      set hold [get_property $path_end slack]
    }
  }
  return [list [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise] $hold]
}

proc window_cost { fast slow hold } {
  set cost [expr { max(0.0, $::lead_low - $fast) + max(0.0, $fast - $::lead_high) + max(0.0, $slow - $::slow_high) }]
  if { $::read_hold_min != "" } {
    set cost [expr { $cost + max(0.0, $::read_hold_min - $hold) }]
  }
  return $cost
}

proc window_margin { fast slow hold } {
  set margin [expr { min($fast - $::lead_low, $::lead_high - $fast, $::slow_high - $slow) }]
  if { $::read_hold_min != "" } {
    set margin [expr { min($margin, $hold - $::read_hold_min) }]
  }
  return $margin
}

proc swap_cell { inst master } {
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
}

proc add_delay { driver master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $master -load_pins [sta::db_to_sta_pin [$driver findITerm A]] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay
}

proc remove_delay { driver } {
  set input [$driver findITerm A]
  set upstream [net_driver_inst [$input getNet]]
  set feed [[$upstream findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $upstream
  odb::dbNet_destroy $net
  $input connect $feed
}

# A move is {kind cell master target}: the cell that it changes (new for an
# added buffer), the new master of a swap, and the cell that the move is
# applied to. Swaps go first, so that a buffer is added or taken out last.
proc chain_moves { macro } {
  set cells [chain_cells $macro]
  set driver [lindex $cells 0]
  set moves {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*)_(R|L|SL)$} $master -> stem vt] } {
      continue
    }
    foreach other {R L SL} {
      if { $other != $vt && [get_lib_cells -quiet */${stem}_$other] != "" } {
        lappend moves [list swap $inst ${stem}_$other $inst]
      }
    }

    # A delay buffer of another size moves the lead by a few ps, a finer
    # step than a swap of its Vt where a chain sits at both edges.
    if { [delay_buffer $inst] && [regexp {^BUFx([0-9]+)_ASAP7_75t$} $stem -> size] } {
      foreach other {2 3 4} {
        if { $other != $size } {
          lappend moves [list swap $inst BUFx${other}_ASAP7_75t_$vt $inst]
        }
      }
    }
  }
  foreach vt {R L SL} {
    lappend moves [list add new BUFx2_ASAP7_75t_$vt $driver]
  }
  set upstream [lindex $cells 1]
  if { [delay_buffer $upstream] } {
    lappend moves [list remove $upstream "" $driver]
  }
  return $moves
}

# The clock state of the SRAM with the moves applied. A buffer to be taken
# out is bypassed and left in place, and every move is undone.
proc try_moves { macro moves } {
  set undo {}
  foreach move [lsort -index 0 -decreasing $moves] {
    lassign $move kind cell master target
    set input [$target findITerm A]
    switch $kind {
      swap {
        lappend undo [list swap $target [[$target getMaster] getName]]
        swap_cell $target $master
      }
      add {
        add_delay $target $master
        lappend undo [list add $target]
      }
      remove {
        set net [$input getNet]
        $input disconnect
        $input connect [[$cell findITerm A] getNet]
        lappend undo [list remove $target $net]
      }
    }
  }
  set state [clock_state $macro]
  foreach step [lreverse $undo] {
    lassign $step kind target detail
    switch $kind {
      swap { swap_cell $target $detail }
      add { remove_delay $target }
      remove {
        set input [$target findITerm A]
        $input disconnect
        $input connect $detail
      }
    }
  }
  return $state
}

# Every single move is tried, and the pairs on different cells (at most one
# of them adding or taking out a buffer) whose summed effects look best are
# tried together. The best is the least cost, then the most margin.
proc choose_moves { macro mean_early mean_late } {
  lassign [clock_state $macro] early late hold
  set fast [expr { $mean_early - $early }]
  set slow [expr { $mean_late - $late }]
  set best {}
  set best_cost [window_cost $fast $slow $hold]
  set best_margin [window_margin $fast $slow $hold]
  set singles {}
  set candidates {}
  foreach move [chain_moves $macro] {
    lassign [try_moves $macro [list $move]] trial_early trial_late trial_hold
    lappend singles [list $move [expr { $early - $trial_early }] [expr { $late - $trial_late }] [expr { $trial_hold - $hold }]]
    lappend candidates [list [list $move] [expr { $mean_early - $trial_early }] [expr { $mean_late - $trial_late }] $trial_hold]
  }
  set pairs {}
  set count [llength $singles]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $singles $i] first first_fast first_slow first_hold
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $singles $j] second second_fast second_slow second_hold
      if { [lindex $first 1] == [lindex $second 1] } {
        continue
      }
      if { [lindex $first 0] != "swap" && [lindex $second 0] != "swap" } {
        continue
      }
      set pair_fast [expr { $fast + $first_fast + $second_fast }]
      set pair_slow [expr { $slow + $first_slow + $second_slow }]
      set pair_hold [expr { $hold + $first_hold + $second_hold }]
      set score [expr { 100.0 * [window_cost $pair_fast $pair_slow $pair_hold] - [window_margin $pair_fast $pair_slow $pair_hold] }]
      lappend pairs [list $score [list $first $second]]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $pairs] 0 7] {
    set pair [lindex $entry 1]
    lassign [try_moves $macro $pair] trial_early trial_late trial_hold
    lappend candidates [list $pair [expr { $mean_early - $trial_early }] [expr { $mean_late - $trial_late }] $trial_hold]
  }
  foreach candidate $candidates {
    lassign $candidate moves trial_fast trial_slow trial_hold
    set cost [window_cost $trial_fast $trial_slow $trial_hold]
    set margin [window_margin $trial_fast $trial_slow $trial_hold]
    if { $cost < $best_cost - 0.05 || ($cost <= $best_cost && $margin > $best_margin + 0.5) } {
      set best $moves
      set best_cost $cost
      set best_margin $margin
    }
  }
  return $best
}

# Added buffers and the nets whose pins changed are listed by name for the
# routed trim, which places and routes only those again.
set ::lead_new_cells {}
set ::lead_changed_nets {}

proc apply_moves { moves } {
  foreach move [lsort -index 0 -decreasing $moves] {
    lassign $move kind cell master target
    set input [$target findITerm A]
    switch $kind {
      swap {
        set width [[$target getMaster] getWidth]
        swap_cell $target $master
        if { [[$target getMaster] getWidth] != $width } {
          lappend ::lead_new_cells [$target getName]
        }
      }
      add {
        lappend ::lead_changed_nets [[$input getNet] getName]
        add_delay $target $master
        lappend ::lead_changed_nets [[$input getNet] getName]
        lappend ::lead_new_cells [[net_driver_inst [$input getNet]] getName]
      }
      remove {
        remove_delay $target
        lappend ::lead_changed_nets [[$input getNet] getName]
      }
    }
  }
}

proc trim_leads { references measure { rounds 12 } } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [string match sram_clock_* [$inst getName]] } {
      $inst setDoNotTouch 0
    }
  }
  for { set round 0 } { $round < $rounds } { incr round } {
    uplevel #0 $measure
    set changed 0
    dict for {macro pins} $references {
      lassign [reference_means $pins] mean_early mean_late
      lassign [clock_state $macro] early late hold
      set fast [expr { $mean_early - $early }]
      set slow [expr { $mean_late - $late }]
      if { [window_cost $fast $slow $hold] == 0.0 } {
        continue
      }
      set moves [choose_moves $macro $mean_early $mean_late]
      set state [format "%.1f / %.1f ps" $fast $slow]
      if { $::read_hold_min != "" } {
        append state [format ", read hold %.1f ps" $hold]
      }
      if { [llength $moves] == 0 } {
        puts "lead: $macro at $state has no move left"
        continue
      }
      set names {}
      foreach move $moves {
        lassign $move kind cell master target
        switch $kind {
          swap { lappend names "[$target getName] to $master" }
          add { lappend names "$master added before [$target getName]" }
          remove { lappend names "[$cell getName] taken out" }
        }
      }
      puts "lead: $macro at $state: [join $names {, }]"
      apply_moves $moves
      incr changed
    }
    if { $changed == 0 } {
      break
    }
  }

  # The repairs must leave the tuned chains alone.
  foreach inst [$block getInsts] {
    if { [string match sram_clock_* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
}

# CHAIN BUILDING
# Relays stand at most 150 um apart, and each stage is taken as 20 ps when a
# tap is chosen.
set ::relay_step 150.0
set ::stage_delay 20.0

proc from_root { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] == "core_clk" }]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUFx* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The places of the relays, from the driver back to the tap. They share the
# way evenly, which gives the least wire delay for their number, so the last
# one stands up to 150 um from the tap. That stub loads the tree net it
# taps, and the load delays the registers below it by 20 to 30 ps at FF.
# The eastern upper SRAM, fed from the root, gets its lead from that delay.
# With the last relay beside the tap, the tree ran faster and that SRAM
# reached no more than 59 ps at FF, even with every relay in SLVT.
proc relay_places { tap_x tap_y x y } {
  global relay_step
  set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
  set relays [expr { int($distance / $relay_step) }]
  set shares {}
  for { set relay 1 } { $relay <= $relays } { incr relay } {
    lappend shares [expr { $relay / double($relays + 1) }]
  }
  set places {}
  foreach share $shares {
    lappend places [list [expr { $x + ($tap_x - $x) * $share }] [expr { $y + ($tap_y - $y) * $share }]]
  }
  return $places
}

proc choose_tap { taps x y target } {
  global stage_delay
  set ranked {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set stages [expr { 1 + [llength [relay_places $tap_x $tap_y $x $y]] }]
    lappend ranked [list $tap [expr { $arrival + $stage_delay * $stages }]]
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach entry $ranked {
    if { [lindex $entry 1] <= $target } {
      return $entry
    }
  }
  return [lindex $ranked end]
}

# The latest tap whose estimate is at least 10 ps earlier than the given
# one, or nothing.
proc earlier_tap { taps x y tap } {
  global stage_delay
  set ranked {}
  set current ""
  foreach candidate $taps {
    lassign $candidate net tap_x tap_y arrival
    set stages [expr { 1 + [llength [relay_places $tap_x $tap_y $x $y]] }]
    set estimate [expr { $arrival + $stage_delay * $stages }]
    lappend ranked [list $candidate $estimate]
    if { $net == [lindex $tap 0] } {
      set current $estimate
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    if { $current != "" && [lindex $entry 1] < $current - 10.0 } {
      return $entry
    }
  }
  return ""
}

proc build_chain { macro tap x y { vt L } } {
  lassign $tap net tap_x tap_y
  set clock [[sta::sta_to_db_inst [get_cells $macro]] findITerm clk]
  $clock connect $net
  set head [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $macro/clk] \
    -location [list $x $y] -buffer_name sram_clock_driver -net_name sram_clock]
  set chain [list [get_full_name $head]]
  foreach location [relay_places $tap_x $tap_y $x $y] {
    set head [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -load_pins [get_pins [get_full_name $head]/A] \
      -location $location -buffer_name sram_clock_relay -net_name sram_clock]
    lappend chain [get_full_name $head]
  }
  return $chain
}

proc drop_chain { macro chain } {
  [[sta::sta_to_db_inst [get_cells $macro]] findITerm clk] disconnect
  foreach name $chain {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set net [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

# Clock tree buffers whose output nets reach the root through buffers only,
# with their places and early arrivals.
proc clock_taps { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if { $net != "NULL" && [from_root $net] } {
      lassign [$inst getLocation] x y
      lappend taps [list $net [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [get_property [sta::db_to_sta_pin $output] arrival_min_rise]]
    }
  }
  return $taps
}

# A chain on the root's output net can move one stage earlier only to the
# root's input, the clock port's net. The SRAM branch then gets a start of
# its own there: a copy of the root buffer beside it, which every such chain
# shares. Both branches then see the same driver and input slew at the same
# point, so the lead does not follow the chip's clock driver, and the port's
# net keeps a single short stub.
proc root_input_tap { tap } {
  lassign $tap net tap_x tap_y
  set root [net_driver_inst $net]
  if { $root == "NULL" } {
    return ""
  }
  set input [[$root findITerm A] getNet]
  if { [llength [$input getBTerms]] == 0 } {
    return ""
  }
  set block [ord::get_db_block]
  set start [$block findInst sram_clock_root]
  if { $start == "NULL" } {
    set start [odb::dbInst_create $block [$root getMaster] sram_clock_root]
    [$start findITerm A] connect $input
    # A net may not share the instance's name in the netlist.
    [$start findITerm Y] connect [odb::dbNet_create $block sram_clock_root_y]
    lassign [$root getLocation] x y
    $start setLocation $x $y
    $start setPlacementStatus PLACED
    global_connect
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$start getLocation] x y
  return [list [list [[$start findITerm Y] getNet] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] 0.0] 0.0]
}

# Each SRAM still short of the FF floor is built again from the next earlier
# net of the tree than the one its chain taps now. Returns the count.
proc retap_short_chains { references } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set taps [clock_taps]
  set retapped 0
  dict for {macro pins} $references {
    lassign [sram_lead $macro $pins] fast
    if { $fast >= $::lead_low } {
      continue
    }
    set cells [chain_cells $macro]
    set tap_net [[[lindex $cells end] findITerm A] getNet]
    set tap ""
    foreach candidate $taps {
      if { [lindex $candidate 0] == $tap_net } {
        set tap $candidate
      }
    }
    set box [[[sta::sta_to_db_inst [get_cells $macro]] findITerm clk] getBBox]
    set x [expr { [$box xMin] / double($dbu) - 3.0 }]
    set y [expr { [$box yMin] / double($dbu) }]
    set earlier [earlier_tap $taps $x $y $tap]
    if { $tap != "" && $earlier == "" } {
      set earlier [root_input_tap $tap]
    }
    if { $tap == "" || $earlier == "" } {
      puts [format "lead: %s at %.1f ps at FF has no earlier tap" $macro $fast]
      continue
    }
    set names [lmap cell $cells {$cell getName}]
    drop_chain $macro $names
    set chain [build_chain $macro [lindex $earlier 0] $x $y]
    puts [format "lead: %s at %.1f ps at FF taps %s through %d buffers" $macro $fast \
      [[lindex $earlier 0 0] getName] [llength $chain]]
    incr retapped
  }
  return $retapped
}
