proc bus_width { base } {
  set width 0
  while { [[ord::get_db_block] findBTerm "$base\[$width\]"] != "NULL" } {
    incr width
  }
  if { $width == 0 } {
    error "pin order: $base\[*\] names no bus"
  }
  return $width
}

proc read_pin_order { file } {
  set sections {}
  set channel [open $file r]
  while { [gets $channel line] >= 0 } {
    set line [string trim [regsub {#.*} $line ""]]
    if { $line == "" } {
      continue
    }
    if { [llength $line] == 4 } {
      lappend sections [list {*}$line {}]
      continue
    }
    if { [regexp {^(\w+)\[\*\]$} $line -> base] } {
      set line "$base\[[expr { [bus_width $base] - 1 }]:0\]"
    }
    if { ![regexp {^(\w+)(\[(\d+):(\d+)\])?$} $line -> base range msb lsb] } {
      error "pin order: cannot read '$line'"
    }
    set names {}
    if { $range == "" } {
      lappend names $base
    } else {
      set step [expr { $msb >= $lsb ? -1 : 1 }]
      for { set bit $msb } { $bit != $lsb + $step } { incr bit $step } {
        lappend names "$base\[$bit\]"
      }
    }
    set last [lindex $sections end]
    lset sections end 4 [concat [lindex $last 4] $names]
  }
  close $channel
  return $sections
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set sections [read_pin_order [file join [file dirname [info script]] pin_order.txt]]

# EVERY PORT ONCE
set listed {}
foreach section $sections {
  foreach name [lindex $section 4] {
    if { [dict exists $listed $name] } {
      error "pin order: $name is listed twice"
    }
    if { [$block findBTerm $name] == "NULL" } {
      error "pin order: $name is no port of [$block getName]"
    }
    dict set listed $name 1
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $listed [$bterm getName]] } {
    error "pin order: port [$bterm getName] is missing"
  }
}

# PLACE IN SEQUENCE
foreach section $sections {
  lassign $section edge layer from to names
  set count [llength $names]
  set length [expr { $edge == "bottom" ? $die_width : $die_height }]
  set start [expr { $from * $length }]
  set pitch [expr { ($to - $from) * $length / $count }]
  set index 0
  foreach name $names {
    set along [expr { $start + ($index + 0.5) * $pitch }]
    if { $edge == "bottom" } {
      place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary
    }
    incr index
  }
  puts "pins: $count on the $edge edge ($layer) from [format %.1f $start] um at [format %.3f $pitch] um"
}
