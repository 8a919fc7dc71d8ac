# HAND-OFF VIEWS
# Each session loads one corner, because with several corners loaded the fast
# timing model takes the slow corner's clock-to-output and hides hold misses
# at the top. The timing models come from the routed SDC without its driving
# cells, which would otherwise be counted into every input arc.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

if {$view == "func" || $view == "shift"} {
  load_design 6_final.odb handoff_$view.sdc
  write_sdc -no_timestamp $out/$::env(DESIGN_NAME)_$view.sdc
  exit
}

load_design 6_final.odb handoff.sdc

# The kit has one extraction model, so the three corners' parasitics are the
# same extraction, written once for each corner's set of views.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME)_$view.spef
read_spef $out/$::env(DESIGN_NAME)_$view.spef
set_propagated_clock [all_clocks]

# The model adds the source latency to every arc, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$view.lib

if {$view == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  set ::env(PIN_ORDER_FILE) $out/$::env(DESIGN_NAME)_pins.txt
  source $::env(HANDOFF_PIN_SCRIPT)
}
