name,figure,value
vcat_sink,bench_payload_gbps,127.97
vcat_sink,cell_area_um2,10588.3
vcat_sink,core_area_um2,87787.9
vcat_sink,die_area_um2,90951.2
vcat_sink,excepted_endpoints,340
vcat_sink,exceptions,18
vcat_sink,hold_slack_ns,0.007369
vcat_sink,max_delays_ns,1
vcat_sink,period_ns,1
vcat_sink,power_mw,82.1277
vcat_sink,setup_slack_ns,0.113204
vcat_sink,synth_cells,52254
vcat_sink,timed_endpoints,73629
vcat_sink,wire_length_um,773550
