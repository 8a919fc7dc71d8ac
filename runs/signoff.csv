name,figure,value
vcat_sink,bench_payload_gbps,128
vcat_sink,cell_area_um2,11284.2
vcat_sink,core_area_um2,87787.9
vcat_sink,die_area_um2,90951.2
vcat_sink,excepted_endpoints,340
vcat_sink,exceptions,18
vcat_sink,hold_slack_ns,0.006255
vcat_sink,max_delays_ns,1
vcat_sink,period_ns,1
vcat_sink,power_mw,85.6753
vcat_sink,setup_slack_ns,0.130758
vcat_sink,synth_cells,54420
vcat_sink,timed_endpoints,75397
vcat_sink,wire_length_um,837643
vcat_sink_revb,bench_payload_gbps,128
vcat_sink_revb,cell_area_um2,11284.2
vcat_sink_revb,cells_moved_pct,0
vcat_sink_revb,core_area_um2,87787.9
vcat_sink_revb,die_area_um2,90951.2
vcat_sink_revb,excepted_endpoints,340
vcat_sink_revb,exceptions,18
vcat_sink_revb,hold_slack_ns,0.006255
vcat_sink_revb,max_delays_ns,1
vcat_sink_revb,period_ns,1
vcat_sink_revb,power_mw,85.5184
vcat_sink_revb,setup_slack_ns,0.086598
vcat_sink_revb,synth_cells,54628
vcat_sink_revb,timed_endpoints,75417
vcat_sink_revb,wire_length_um,840519
vcat_sink_twelve,bench_payload_gbps,128
vcat_sink_twelve,cell_area_um2,11984.6
vcat_sink_twelve,core_area_um2,95801.1
vcat_sink_twelve,die_area_um2,99104.3
vcat_sink_twelve,excepted_endpoints,340
vcat_sink_twelve,exceptions,18
vcat_sink_twelve,hold_slack_ns,0.00558
vcat_sink_twelve,max_delays_ns,1
vcat_sink_twelve,period_ns,1
vcat_sink_twelve,power_mw,92.7453
vcat_sink_twelve,setup_slack_ns,0.06588
vcat_sink_twelve,synth_cells,59017
vcat_sink_twelve,timed_endpoints,81046
vcat_sink_twelve,wire_length_um,925006
vcat_sink_twelve_revb,bench_payload_gbps,128
vcat_sink_twelve_revb,cell_area_um2,11984.6
vcat_sink_twelve_revb,cells_moved_pct,0
vcat_sink_twelve_revb,core_area_um2,95801.1
vcat_sink_twelve_revb,die_area_um2,99104.3
vcat_sink_twelve_revb,excepted_endpoints,340
vcat_sink_twelve_revb,exceptions,18
vcat_sink_twelve_revb,hold_slack_ns,0.005586
vcat_sink_twelve_revb,max_delays_ns,1
vcat_sink_twelve_revb,period_ns,1
vcat_sink_twelve_revb,power_mw,92.6051
vcat_sink_twelve_revb,setup_slack_ns,0.043736
vcat_sink_twelve_revb,synth_cells,59140
vcat_sink_twelve_revb,timed_endpoints,81066
vcat_sink_twelve_revb,wire_length_um,928665
