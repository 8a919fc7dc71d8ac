source [file join [file dirname [info script]] sram_lead.tcl]

# SLEW AFTER REPAIR
# The timing repair at global route hangs many repeaters on one net, and an
# inverter with 18 of them broke the slew limit by 4 ps after extraction,
# where the global route had it 12% under. A fanout limit splits such nets.
# It stays in the routed SDC, which is why the hand-off views and revision
# B's base take the functional constraints without it. scan_en is freed
# meanwhile, because the repair leaves a net under case analysis alone, and
# an inverter of its tree drove 115 um of wire with 385 ps of slew.
global_route -start_incremental
set_max_fanout 16 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# The split nets and the hold buffers before them cost up to 120 ps on
# paths that had met, so setup is repaired once more.
repair_timing_helper -setup

# INPUT PORT HOLD
# Hold from the input ports reads up to 8 ps worse after extraction than
# here, against about 1 ps on register paths, so the ports alone get a
# larger margin. The exception lasts for this repair only.
set launch [concat [all_registers] [get_cells -filter "ref_name == fakeram7_256x256"]]
set_false_path -hold -from $launch
repair_timing -hold -hold_margin 12
unset_path_exceptions -hold -from $launch

# INPUT PORT BUFFERS
# Setup repair may rebuild a cone so that logic reads an input port next to
# its port buffer, as it did with dout_ready. A port that drives anything
# but buffers and inverters gets a new buffer in front of all its loads.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if { [llength $loads] == 0 } {
    continue
  }
  set logic 0
  foreach pin $loads {
    if { ![regexp {^(BUF|INV|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      incr logic
    }
  }
  if { $logic == 0 } {
    continue
  }
  set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
    -location [list [expr { [$box xCenter] / double($dbu) }] [expr { [$box yCenter] / double($dbu) }]] \
    -buffer_name port_buffer -net_name port_buffer
  puts "ports: [get_full_name $port] buffered again"
}
source [file join [file dirname [info script]] detail_place.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# TIMING AT GLOBAL ROUTE
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_latency

# SRAM LEAD
set references {}
foreach macro [sram_macros] {
  dict set references $macro [sram_reference_clocks $macro]
}
report_sram_leads $references
