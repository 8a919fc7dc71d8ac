source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb eco_paths.sdc
read_spef $::env(ECO_SPEF)
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# CHANGED ENDPOINTS
# The register inputs that the patch drives, and the D pin of every spare
# flop that left its tie net.
set pins {}
foreach entry $eco_loads {
  lassign $entry name pin
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    lappend pins [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst findITerm D] != "NULL" } {
    set net [[$inst findITerm D] getNet]
    if { $net != "NULL" && ![string match spare_*_tied_* [$net getName]] } {
      lappend pins [get_pins [$inst getName]/D]
    }
  }
}

proc worst { kind } {
  set slack ""
  foreach path [find_timing_paths -path_delay $kind -to $::pins -group_path_count 1] {
    set slack [get_property $path slack]
  }
  if { $slack == "" } {
    error "eco paths: no $kind path reaches the changed endpoints"
  }
  return $slack
}

puts [format "eco paths: %s, %d changed endpoints, worst setup %.1f ps, worst hold %.1f ps" \
  $::env(CORNERS) [llength $pins] [worst max] [worst min]]
report_checks -path_delay max -to $pins -format end -group_path_count 5
report_checks -path_delay min -to $pins -format end -group_path_count 5
report_checks -path_delay max -to $pins
