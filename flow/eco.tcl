source $::env(SCRIPTS_DIR)/load.tcl
load_design base.odb base.sdc
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::touched {}

# BASE CELLS
# Cells are counted as the placement check counts them: fill, decap and tap
# cells and the macros are left out.
set uncounted {}
foreach name [find_physical_only_masters] {
  dict set uncounted $name 1
}
proc counted { inst } {
  global uncounted
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![dict exists $uncounted [$master getName]]}]
}

set base_places {}
foreach inst [$block getInsts] {
  if { [counted $inst] } {
    dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set base_count [dict size $base_places]
puts "eco: base has $base_count cells"

proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# A spare gate and its tie net are dont_touch in the base, so that repair
# leaves them alone. The flag comes off for the pins that the patch moves.
proc connect { iterm net } {
  set old [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  if { $old != "NULL" } {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

# The database keeps the brackets of a name escaped, as the netlist reader
# left them.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "eco: no master $name"
  }
  return $master
}

# TIMING BEFORE
# Both ends are timed on the flow's own extraction, at SS and FF together.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
proc extracted_timing { stage } {
  set spef $::env(RESULTS_DIR)/eco_$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::eco_${stage}_setup [sta::worst_slack_cmd max]
  set ::eco_${stage}_hold [sta::worst_slack_cmd min]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
extracted_timing before

global_route -start_incremental

# NETS OF THE PATCH
# "net NAME" is a net of the base, "new NAME" one that the patch adds. A new
# register's output is the existing output net of its spare flop.
set ::net_alias {}
proc patch_net { reference { place "" } } {
  set block [ord::get_db_block]
  lassign $reference kind name
  if { $kind == "net" && $place != "" && [llength $reference] > 2 } {
    set name [nearest_copy [lrange $reference 1 end] $place]
  }
  if { $kind == "new" && [dict exists $::net_alias $name] } {
    return [dict get $::net_alias $name]
  }
  set net [$block findNet $name]
  switch -- $kind {
    net {
      if { $net == "NULL" } {
        error "eco: the base has no net $name"
      }
    }
    new {
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block [db_name $name]]
      }
    }
    default {
      error "eco: cannot connect $reference"
    }
  }
  return $net
}

# A signal that the base carries on several equal nets is taken from the
# copy whose driver lies nearest, so that a gate in one slice does not read
# a buffer in another.
proc nearest_copy { names place } {
  set block [ord::get_db_block]
  lassign $place x y
  set best ""
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        set span [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
        if { $best == "" || $span < $best_span } {
          set best $name
          set best_span $span
        }
      }
    }
  }
  if { $best == "" } {
    return [lindex $names 0]
  }
  return $best
}

proc driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      return [list $x $y]
    }
  }
  return ""
}

proc median { values } {
  set values [lsort -real $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

proc median_place { places } {
  set xs {}
  set ys {}
  foreach place $places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  return [list [median $xs] [median $ys]]
}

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

# FREE SPARES
# A spare is free while every data input is on a spare tie net. Its type is
# the cell's function, the master name less drive and threshold, and a flop
# of the patch takes a spare scan flop.
proc cell_function { master } {
  if { [regexp {^DFFHQNx} $master] } {
    return SDFH
  }
  if { ![regexp {^([A-Z0-9]+)x(p?[0-9][0-9p]*)_ASAP7_75t_} $master -> function] } {
    error "eco: no function for $master"
  }
  return $function
}

proc spare_is_free { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![string match spare_*_tied_* [$net getName]] } {
      return 0
    }
    incr inputs
  }
  return [expr { $inputs > 0 }]
}

set ::free_spares {}
set spare_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] || [string match spare_*_tie_* $name] } {
    continue
  }
  incr spare_total
  if { [spare_is_free $inst] } {
    dict lappend ::free_spares [cell_function [[$inst getMaster] getName]] $inst
  }
}
puts "eco: $spare_total spares in the base"

proc take_spare { function place { port "" } } {
  if { ![dict exists $::free_spares $function] } {
    error "eco: no free spare of type $function"
  }
  lassign $place x y
  set best ""
  foreach inst [dict get $::free_spares $function] {
    if { $port != "" && [clock_port [[$inst findITerm CLK] getNet]] != $port } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set span [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $best == "" || $span < $best_span } {
      set best $inst
      set best_span $span
    }
  }
  if { $best == "" } {
    error "eco: no free spare of type $function on $port"
  }
  set rest [lsearch -all -inline -not -exact [dict get $::free_spares $function] $best]
  dict set ::free_spares $function $rest
  dict incr ::spares_used $function
  return [list $best [expr { double($best_span) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}
set ::spares_used {}

# PATCH GRAPH
# Each new net's consumers, for the places below: gates of the patch, and
# register pins of the base or of the patch.
set consumers {}
foreach entry $eco_cells {
  lassign $entry name master pins
  dict for {pin reference} $pins {
    if { [lindex $reference 0] == "new" && $pin ni {Y QN Q CON SN} } {
      dict lappend consumers [lindex $reference 1] [list gate $name]
    }
  }
}
foreach entry $eco_loads {
  lassign $entry name pin reference
  if { [lindex $reference 0] == "new" } {
    dict lappend consumers [lindex $reference 1] [list register $name]
  }
}
set outputs {}
foreach entry $eco_cells {
  lassign $entry name master pins
  dict for {pin reference} $pins {
    if { $pin in {Y QN Q CON SN} } {
      dict lappend outputs $name [lindex $reference 1]
    }
  }
}

proc unit_centroid { name } {
  set prefix [string range $name 0 [string last . $name]]
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$inst getName]] == 0 && [$inst findITerm CLK] != "NULL" } {
      lappend places [$inst getLocation]
    }
  }
  return [median_place $places]
}

# NEW REGISTERS
# Each takes the nearest free spare flop on its clock to the middle of its
# unit's registers. Its clock leaf and chain place are the spare's own.
set ::register_spares {}
set used_cells {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set port ""
  set output ""
  dict for {pin reference} $pins {
    switch -- [lindex $reference 0] {
      clock { set port [lindex $reference 1] }
      new { set output [lindex $reference 1] }
    }
  }
  lassign [take_spare [cell_function $master] [unit_centroid $name] $port] spare span
  dict set ::register_spares $name $spare
  dict set ::net_alias $output [[$spare findITerm QN] getNet]
  touch [[$spare findITerm QN] getNet]
  lappend used_cells $spare
  puts [format "eco: register %-40s on %-28s %5.1f um from its unit's middle, clock %s" $name [$spare getName] \
    $span [[[$spare findITerm CLK] getNet] getName]]
}

# NEW GATES
# A gate's place is the median of the base registers that its output
# reaches through the patch, counted twice, and the drivers of the base nets
# that it reads. It takes the nearest free spare of its type to that place.
proc endpoint_places { name } {
  global consumers outputs eco_loads
  set seen [dict create $name 1]
  set queue [list $name]
  set places {}
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [dict get $outputs $current] {
      if { ![dict exists $consumers $net] } {
        continue
      }
      foreach consumer [dict get $consumers $net] {
        lassign $consumer kind target
        if { $kind == "gate" } {
          if { ![dict exists $seen $target] } {
            dict set seen $target 1
            lappend queue $target
          }
        } elseif { [dict exists $::register_spares $target] } {
          lappend places [[dict get $::register_spares $target] getLocation]
        } else {
          set inst [[ord::get_db_block] findInst [db_name $target]]
          if { $inst == "NULL" } {
            set inst [[ord::get_db_block] findInst $target]
          }
          if { $inst != "NULL" } {
            lappend places [$inst getLocation]
          }
        }
      }
    }
  }
  return $places
}

set gate_spares {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set places {}
  foreach place [endpoint_places $name] {
    lappend places $place $place
  }
  dict for {pin reference} $pins {
    if { [lindex $reference 0] == "net" && [llength $reference] == 2 } {
      set net [[ord::get_db_block] findNet [lindex $reference 1]]
      if { $net != "NULL" && [set place [driver_place $net]] != "" } {
        lappend places $place
      }
    }
  }
  if { [llength $places] == 0 } {
    set places [list [unit_centroid $name]]
  }
  lassign [take_spare [cell_function $master] [median_place $places]] spare span
  dict set gate_spares $name $spare
  lappend used_cells $spare
  puts [format "eco: gate %-40s %-20s on %-28s %5.1f um from its place" $name $master [$spare getName] $span]
}

# CONNECTIONS
proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set spare [dict get $gate_spares $name]
  dict for {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    if { $iterm == "NULL" } {
      error "eco: spare [$spare getName] has no pin $pin of $master"
    }
    connect $iterm [patch_net $reference [spare_centre $spare]]
  }
}

set old_nets {}
foreach entry $eco_loads {
  lassign $entry name pin reference
  if { [dict exists $::register_spares $name] } {
    set inst [dict get $::register_spares $name]
  } else {
    set inst [$block findInst $name]
  }
  if { $inst == "NULL" } {
    error "eco: the base has no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  connect $iterm [patch_net $reference [spare_centre $inst]]
  if { $old != "NULL" } {
    lappend old_nets $old
  }
}

# Base gates whose output no longer reaches a load stay in place and keep
# their inputs, since a metal-only change removes no cell.
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}
set unloaded 0
foreach net $old_nets {
  if { ![has_loads $net] } {
    incr unloaded
  }
}
puts "eco: $unloaded base nets lost their last load; their drivers stay in place"

foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst findITerm CLK] == "NULL" } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tied_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The global router
# replans them, and the detailed router takes every other wire as it is.
proc route_touched { round } {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if { [file size $drc_report] > 0 || ![design_is_routed] } {
    error "eco: the router left violations or open nets, see $drc_report"
  }
  return $rerouted
}
set rerouted [route_touched 1]

# SLEW REPAIR
# A base net that now also drives a spare far from its driver can break the
# kit's slew limit of 320 ps at SS, and no cell may be sized. The new loads
# of such a net go behind the free spare that buffers nearest to its driver,
# worst net first, and the nets are routed once more. 40 ps are kept below
# the limit for the sign-off extraction. A buffer taken from beside the
# loads, as the first version did when the driver's group had none left,
# leaves the long wire on the driver: at eleven members it gave 624 ps.
set slew_bound 280.0
extracted_timing routed
proc is_spare { inst } {
  return [string match spare_* [$inst getName]]
}
# A buffer is a free BUF or HB1 spare, or an AND or OR spare with every input
# on the net. It must stand nearer the driver than the new loads do, so that
# it takes the long wire off the driver; the strong ones (BUF, AND2, OR2)
# are preferred by 5 um.
proc take_buffer { driver_place load_place } {
  lassign $driver_place x y
  lassign $load_place load_x load_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr { abs($load_x - $x) + abs($load_y - $y) }]
  set best ""
  foreach function {BUF AND2 OR2 HB1 AND3 OR3 AND4 AND5 OR5} {
    if { ![dict exists $::free_spares $function] } {
      continue
    }
    set penalty [expr { $function in {BUF AND2 OR2} ? 0 : 5 * $dbu }]
    foreach inst [dict get $::free_spares $function] {
      lassign [$inst getLocation] spare_x spare_y
      set span [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
      if { $span >= $reach } {
        continue
      }
      if { $best == "" || $span + $penalty < $best_cost } {
        set best $inst
        set best_function $function
        set best_span $span
        set best_cost [expr { $span + $penalty }]
      }
    }
  }
  if { $best == "" } {
    return [list "" 0]
  }
  dict set ::free_spares $best_function [lsearch -all -inline -not -exact [dict get $::free_spares $best_function] $best]
  dict incr ::spares_used $best_function
  return [list $best [expr { double($best_span) / $dbu }]]
}
set slow_nets {}
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
  }
  if { $driver != "" && $worst > $slew_bound } {
    lappend slow_nets [list $net $driver $worst]
  }
}

# A touched base net on a changed path that misses setup by the ECO's own
# extraction, or meets it by less than 20 ps, is buffered the same way, so
# that the base driver loses the wire to the new loads. A net that a spare
# drives is buffered only when it has four loads or more, to take the fanout
# off the spare, since otherwise a buffer only adds a stage to the path.
# The own extraction reads up to 30 ps worse than sign-off's, so the margin
# only covers the spread between runs.
set setup_margin 20.0
set slow_names [lmap entry $slow_nets { [lindex $entry 0] getName }]
foreach entry $eco_loads {
  lassign $entry name pin reference
  if { [dict exists $::register_spares $name] } {
    set name [[dict get $::register_spares $name] getName]
  }
  set path [find_timing_paths -to [get_pins [db_name $name]/$pin] -path_delay max -group_path_count 1]
  if { $path == "" || [sta::time_sta_ui [get_property $path slack]] >= $setup_margin } {
    continue
  }
  foreach point [get_property $path points] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
    if { $net == "NULL" || ![dict exists $::touched [$net getName]] || [$net getName] in $slow_names } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && (![is_spare [$iterm getInst]] || [llength [$net getITerms]] > 4) } {
        lappend slow_nets [list $net $iterm 0.0]
        lappend slow_names [$net getName]
        puts [format "eco: %s lies on a path to %s/%s with %.1f ps of setup slack" [$net getName] $name $pin \
          [sta::time_sta_ui [get_property $path slack]]]
      }
    }
  }
}
set ::touched {}
global_route -start_incremental
set slow_nets [lsort -real -decreasing -index 2 $slow_nets]
foreach entry $slow_nets {
  lassign $entry net driver worst
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ([is_spare [$driver getInst]] || [is_spare [$iterm getInst]]) } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    puts [format "eco: %s reaches %.1f ps of slew with no new load on it" [$net getName] $worst]
    continue
  }
  set load_place [median_place [lmap iterm $loads { [$iterm getInst] getLocation }]]
  lassign [take_buffer [[$driver getInst] getLocation] $load_place] buffer span
  if { $buffer == "" } {
    puts [format "eco: %s (%.1f ps of slew) keeps its loads; no spare that buffers lies nearer its driver than its new loads" \
      [$net getName] $worst]
    continue
  }
  lappend used_cells $buffer
  set buffered [odb::dbNet_create $block "[$net getName]_spare_[$buffer getName]"]
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      connect $iterm $net
    } elseif { [$iterm isOutputSignal] } {
      connect $iterm $buffered
    }
  }
  foreach iterm $loads {
    connect $iterm $buffered
  }
  $buffer setDoNotTouch 1
  puts [format "eco: %s (%.1f ps of slew), %d new loads moved behind %s, %.1f um from the driver" \
    [$net getName] $worst [llength $loads] [$buffer getName] $span]
}
if { [dict size $::touched] > 0 } {
  incr rerouted [route_touched 2]
} else {
  global_route -end_incremental
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
check_placement

# COUNTS
# A metal-only change adds, removes, moves and resizes nothing.
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  if { ![counted $inst] } {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if { ![dict exists $base_places $name] } {
    incr added
    continue
  }
  lassign [dict get $base_places $name] x y orient master
  lassign [$inst getLocation] new_x new_y
  if { $new_x != $x || $new_y != $y || [$inst getOrient] != $orient } {
    incr moved
  }
  if { [[$inst getMaster] getName] != $master } {
    incr resized
  }
}
set removed [expr { $base_count - ([dict size $present] - $added) }]
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized"
puts "eco: spares used [llength $used_cells] of $spare_total:"
foreach function [lsort [dict keys $::spares_used]] {
  set left [expr { [dict exists $::free_spares $function] ? [llength [dict get $::free_spares $function]] : 0 }]
  puts [format "eco:   %-8s %3d used, %3d left free" $function [dict get $::spares_used $function] $left]
}
puts "eco: nets rerouted $rerouted"
if { $added || $removed || $moved || $resized } {
  error "eco: not a metal-only change"
}

# TIMING AFTER
set changed_pins {}
foreach entry $eco_loads {
  lassign $entry name pin reference
  if { [dict exists $::register_spares $name] } {
    set name [[dict get $::register_spares $name] getName]
  }
  lappend changed_pins [get_pins [db_name $name]/$pin]
}
extracted_timing after
report_checks -path_delay max -to $changed_pins -format end -group_path_count 30
report_checks -path_delay min -to $changed_pins -format end -group_path_count 30
report_checks -path_delay max -to $changed_pins
report_checks -path_delay min -to $changed_pins

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/base.sdc $::env(RESULTS_DIR)/5_route.sdc
