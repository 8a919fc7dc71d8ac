run,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
place-1,56017 cells,place,-186.85,-2527.34,21.99,17 gcell edges,not routed,44683,47,place_repair.rst
place-2,56017 cells,place,-80.00,-216.64,21.55,46 gcell edges,not routed,44940,47,place_repair.rst
place-3,56017 cells,place,-160.07,-3515.98,20.88,0,not routed,44581,47,regions.rst
place-4,56017 cells,place,-113.67,-486.42,20.87,0,not routed,44581,47,regions.rst
place-5,56017 cells,place,-68.04,-68.04,20.95,0,not routed,44581,47,regions.rst
place-6,56017 cells,place,-104.15,-196.99,23.31,0,not routed,44583,47,second_repair.rst
place-7,56017 cells,place,56.59,0.00,26.38,0,not routed,44435,47,second_repair.rst
place-8,56017 cells,place,65.02,0.00,25.03,0 (13.5% of tracks),not routed,44452,47,second_repair.rst
place-9,51528 cells,place,81.28,0.00,-16.61,0,not routed,40982,47,eleven_members.rst
cts-1,51557 cells,cts,-424.51,-371881.36,-859.72,not routed,not routed,not measured,not measured,clock_tree.rst
cts-2,51528 cells,cts,41.67,0.00,6.65,not routed,not routed,not measured,not measured,clock_tree.rst
cts-3,51528 cells,cts,18.57,0.00,1.58,not routed,not routed,41540,47,clock_tree.rst
grt-1,51528 cells,grt,101.36,0.00,10.15,0,not routed,41580,47,first_full_pass.rst
route-1,51528 cells,route,not timed,not timed,not timed,0,7,not measured,47,eleven_members.rst
grt-2,51528 cells,grt,16.07,0.00,10.74,0,not routed,not measured,48,first_full_pass.rst
grt-3,51528 cells,grt,13.56,0.00,7.32,0,not routed,41845,48,first_full_pass.rst
route-2,51528 cells,route,not timed,not timed,not timed,0,0,not measured,48,first_full_pass.rst
route-3,51528 cells,route,37.13 (sign-off),0.00,5.72 (sign-off),0,0,41945,48,first_full_pass.rst
grt-4,51528 cells,grt,15.62,0.00,7.79,0,not routed,41840,48,first_full_pass.rst
route-4,51528 cells,route,38.41 (sign-off),0.00,6.31 (sign-off),0,0,41924,48,first_full_pass.rst
cts-4,51528 cells,cts,5.98,0.00,0.34,not routed,not routed,41306,47,clock_tree.rst
grt-5,51528 cells,grt,91.12,0.00,10.06,0,not routed,41568,47,first_full_pass.rst
route-5,51528 cells,route,122.47 (sign-off),0.00,2.11 (sign-off),0,0,41704,48,first_full_pass.rst
route-6,51528 cells,route,not timed,not timed,not timed,0,0,41881,48,scan_out_gate.rst
route-7,51528 cells,route,not timed,not timed,not timed,0,0,41949,48,sram_lead_routed.rst
route-8,51528 cells,route,not timed,not timed,not timed,0,0,41853,48,sram_lead_routed.rst
route-9,51528 cells,route,not timed,not timed,not timed,0,0,41868,48,sram_lead_routed.rst
route-10,51528 cells,route,not timed,not timed,not timed,0,0,41840,48,sram_lead_routed.rst
route-11,51528 cells,route,61.13 (sign-off),0.00,6.73 (sign-off),0,0,41721,48,hold_margin.rst
route-12,51528 cells,route,not timed,not timed,not timed,0,0,41721,48,scan_out_gate.rst
route-13,51528 cells,route,68.85 (sign-off),0.00,7.05 (sign-off),0,0,41505,47,hold_margin.rst
final-1,52201 cells,route,112.22 (sign-off),0.00,6.75 (sign-off),0,0,42059,48,final_pass.rst
final-2,52201 cells,route,96.37 (sign-off),0.00,6.77 (sign-off),0,0,42059,48,final_pass.rst
final-3,52265 cells,route,113.20 (sign-off),0.00,7.37 (sign-off),0,0,41612,47,signed_off.rst
eco-revb,final-3 +35 -17 cells,route,113.39 (sign-off),0.00,7.38 (sign-off),0,0,41614,47,eco_revb.rst
lead-7,52265 cells,route,42.02 (sign-off),0.00,6.28 (sign-off),0,0,41734,48,sram_lead_signoff.rst
final-4,53139 cells,route,99.05 (sign-off),0.00,4.92 (sign-off),0,0,41813,48,final4.rst
eco-revb-2,final-4 +87 -27 cells,route,98.29 (sign-off),0.00,4.75 (sign-off),0,0,41819,48,eco_revb.rst
twelve-1,57369 cells,grt,92.23,0.00,3.47,0,not routed,not measured,not measured,twelve_layout.rst
twelve-2,57369 cells,route,58.98 (sign-off),0.00,5.89 (sign-off),0,0,45269,48,twelve_layout.rst
twelve-3,57369 cells,route,49.40 (sign-off),0.00,5.73 (sign-off),0,0,45310,48,twelve_layout.rst
final-5,52793 cells,route,41.70 (sign-off),0.00,6.32 (sign-off),0,0,41855,48,layout_1_1.rst
twelve-4,57498 cells,route,108.83 (sign-off),0.00,6.17 (sign-off),0,0,45636,48,layout_1_1.rst
eco-revb-3,final-5 +85 -28 cells,route,41.71 (sign-off),0.00,6.32 (sign-off),0,0,41861,48,layout_1_1.rst
eco-twelve-4,twelve-4 +80 -29 cells,route,37.60 (sign-off),0.00,6.11 (sign-off),0,0,45642,48,layout_1_1.rst
final-6,52782 cells,route,50.69 (sign-off),0.00,7.39 (sign-off),0,0,41973,48,layout_1_2.rst
twelve-5,57486 cells,route,73.15 (sign-off),0.00,3.71 (sign-off),0,0,45790,48,layout_1_2.rst
eco-revb-4,final-6 on 85 spares,route,51.01 (sign-off),0.00,7.39 (sign-off),0,0,41973,48,layout_1_2.rst
eco-twelve-5,twelve-5 on 85 spares,route,65.74 (sign-off),0.00,3.72 (sign-off),0,0,45790,48,layout_1_2.rst
final-7,52934 cells,route,42.24 (sign-off),0.00,5.50 (sign-off),0,0,41917,48,layout_1_2.rst
twelve-6,57541 cells,route,106.77 (sign-off),0.00,3.97 (sign-off),0,0,45774,48,layout_1_2.rst
eco-revb-5,final-7 on 72 spares,route,42.57 (sign-off),0.00,5.53 (sign-off),0,0,41917,48,layout_1_2.rst
eco-twelve-6,twelve-6 on 93 spares,route,24.58 (sign-off),0.00,3.97 (sign-off),0,0,45774,48,layout_1_2.rst
final-8,54241 cells,route,121.55 (sign-off),0.00,5.84 (sign-off),0,0,42147,48,layout_1_3.rst
twelve-7,59243 cells,route,117.62 (sign-off),0.00,4.47 (sign-off),0,0,45845,48,layout_1_3.rst
eco-revb-6,final-8 on 92 spares,route,75.53 (sign-off),0.00,5.90 (sign-off),0,0,42147,48,layout_1_3.rst
eco-twelve-7,twelve-7 on 120 spares,route,51.94 (sign-off),0.00,4.44 (sign-off),0,0,45845,48,layout_1_3.rst
