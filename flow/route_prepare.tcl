source [file join [file dirname [info script]] sram_lead.tcl]

# SRAM LEAD ON GLOBAL ROUTES
# Placement estimates and global routes differ by up to 20 ps on the long
# SRAM clock chains, so the leads are trimmed again on a global route. Each
# round reroutes only the nets that changed, since a full route moves the
# chains by 10 ps either way.
global_route -allow_congestion
set references {}
foreach macro [sram_macros] {
  dict set references $macro [sram_reference_clocks $macro]
}
set ::lead_rounds 0
set ::region_hook [file join [file dirname [info script]] detail_place.tcl]
trim_leads $references {
  if { $::lead_rounds > 0 } {
    source $::region_hook
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  incr ::lead_rounds
}

# EARLIER TAPS ON GLOBAL ROUTES
# A chain that the global routes leave short of the FF floor, with no move
# left, is built again from an earlier net and trimmed once more. In the
# twelve-member block the chain of member 7 came out 25 ps faster at FF on
# the global routes than on its placement estimate, and the trim could
# not win that back without passing the SS ceiling.
if { [retap_short_chains $references] > 0 } {
  trim_leads $references {
    source $::region_hook
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
}
source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_sram_leads $references
