run,stage,rtl_cells,outline_um,pin_span,placed_cells,cell_and_tap_area_um2,utilization_pct,setup_wns_ps,func_setup_wns_ps,setup_tns_ps,hold_wns_ps,slvt_pct,overflow,drc,record
bank_synth_first,synthesis,12439,,,,,,,,,,,not routed,not routed,bank_first_synthesis.rst
bank_place_plan_outline,detailed placement,12439,190.08 x 105.84,east half,13051,2625,42.3,96.5,,0,0.1,0.4,not routed,not routed,bank_outline.rst
bank_place_sized_outline,detailed placement,12439,175.932 x 97.20,east half,13082,2613,49.8,115.4,,0,0.1,0.4,not routed,not routed,bank_outline.rst
bank_place_new_rtl,detailed placement,12995,175.932 x 97.20,east half,13609,2682,50.3,84.2,84.2,0,0.1,0.1,not routed,not routed,bank_outline.rst
bank_place_pins_corner,detailed placement,12995,175.932 x 97.20,east quarter,13633,2687,50.3,99.2,147.0,0,0.1,2.4,not routed,not routed,bank_outline.rst
bank_trial_tree,trial clock tree and hold repair (outside the flow),12995,175.932 x 97.20,east quarter,16419,,52.1,-0.01,33.2,-0.01,0.01,,not routed,not routed,bank_outline.rst
top_place_scan_tail,global placement (stopped: scan chain on a functional net),24118,392.58 x 264.06,west east south,,,,,,,,,not routed,not routed,top_first_placement.rst
top_place_plan_outline,detailed placement,24118,392.58 x 264.06,west east south,25262,4148,,11.4,,0,0.4,,not routed,not routed,top_first_placement.rst
top_place_current,detailed placement,23853,364.284 x 246.78,west east south,25076,4114,26.6,52.6,52.6,0,0.2,6.0,not routed,not routed,top_first_placement.rst
bank_depth6_place,detailed placement,19253,175.932 x 97.20,east quarter,20202,3533.5,55.4,65.0,79.8,0,0.1,2.4,not routed,not routed,bank_queue_depth.rst
bank_depth6_tree_leaf,clock tree (stopped: over budget),19253,175.932 x 97.20,east quarter,25393,4109.3,58.9,2.0,2.0,0,-96.8,1.2,not routed,not routed,bank_clock_tree.rst
bank_depth6_tree_pairs,clock tree (stopped: over budget),19253,175.932 x 97.20,east quarter,24963,3987.9,58.2,27.4,27.4,0,5.9,0.7,not routed,not routed,bank_clock_tree.rst
bank_depth6_tree_advance,clock tree (outside the flow: budget check off),19253,175.932 x 97.20,east quarter,22834,3789.7,57.0,32.7,75.3,0,4.9,1.9,not routed,not routed,bank_clock_tree.rst
bank_route_first,detailed route (stopped: 3 violations),19253,182.196 x 99.36,east quarter,22974,3774.0,53.7,33.2,33.2,0,6.3,1.3,0,3,bank_first_route.rst
bank_route_chains_by_leaf,detailed route,19253,182.196 x 99.36,east quarter,20909,3662.2,53.0,49.8,49.8,0,13.2,0.4,0,0,bank_first_route.rst
bank_depth4_tree,clock tree (RTL copy at depth 4),12995,182.952 x 97.20,east quarter,14116,2779.0,48.9,50.8,50.8,0,5.7,0.3,not routed,not routed,bank_queue_depth.rst
bank_final_first,GDS and whole sign-off (SIGNOFF FAIL),19253,182.952 x 97.20,east quarter,21372,3687.3,54.2,77.8,94.6,0,11.1,0.3,0,0,bank_first_signoff.rst
bank_final_port_buffers,GDS and whole sign-off (SIGNOFF OPEN),19253,182.952 x 97.20,east quarter,21162,3678.6,54.1,66.9,71.3,0,10.8,0.3,0,0,bank_first_signoff.rst
top_route_pin_access,detailed route (stopped: 533 macro pins with no access point),24465,364.284 x 246.78,west east south,28279,4428.2,,-184.8,0.3,-41922.2,6.0,1.7,0,not routed,top_route_first.rst
top_route_pin_vias,detailed route (stopped: 12 violations at south partition pins),24348,376.812 x 251.10,west east south,28796,4508.6,,16.9,25.0,0,11.6,3.0,0,12,top_route_first.rst
top_route_band_straps,detailed route (stopped: 21 violations over south partition pins),24348,376.812 x 251.10,west east south,29076,4607.1,,24.1,25.5,0,9.8,7.9,0,21,top_route_first.rst
top_final_routed_partition,GDS and whole sign-off (stopped after lvs and equiv failed),24325,378.324 x 246.78,west east south,29040,4490.2,24.8,38.8,40.7,0,10.7,2.0,0,0,top_route_first.rst
top_final_bank_clock_delay,final (partition clock delay buffers),24325,378.324 x 246.78,west east south,28980,4483.9,24.8,37.6,37.6,0,11.5,2.0,0,0,top_route_first.rst
bank_final_signed_off,whole sign-off (SIGNOFF PASS),19253,182.952 x 97.20,east quarter,21162,3678.6,54.1,66.9,71.3,0,10.8,0.3,0,0,bank_first_signoff.rst
top_final_port_buffers,GDS and whole sign-off (SIGNOFF FAIL: gatesim ir drc levels record),24334,378.324 x 246.78,west east south,28639,4565.4,25.3,65.3,65.3,0,10.4,2.8,0,1939,top_first_signoff.rst
top_mesh_halved,GDS and whole sign-off (stopped after ir passed),24334,378.324 x 246.78,west east south,29061,4595.9,25.4,41.4,41.4,0,7.6,3.2,0,not run,top_first_signoff.rst
top_final_stack_rows,GDS and whole sign-off (SIGNOFF FAIL: gatesim levels),24334,378.324 x 246.78,west east south,28966,4574.0,25.3,42.6,42.6,0,10.1,2.9,0,0,top_first_signoff.rst
top_levels_partition_pass,whole sign-off (SIGNOFF OPEN: gatesim),24334,378.324 x 246.78,west east south,28966,4574.0,25.3,42.6,42.6,0,10.1,2.9,0,0,top_first_signoff.rst
bank_eco_forced,ECO with a 14 ps hold margin then final (sign-off timing and layout checks passed),19245,182.952 x 97.20,east quarter,21652,,54.3,67.0,71.2,0,15.4,,0,0,eco_stage.rst
closure_clean_bank,clean make signoff (SIGNOFF PASS; release SIGNOFF PASS),19245,182.952 x 97.20,east quarter,21162,3678.6,54.1,66.9,71.3,0,10.8,0.3,0,0,closure_clean.rst
closure_clean_top,clean make signoff (SIGNOFF PASS),24328,378.324 x 246.78,west east south,28966,4574.0,25.3,42.6,42.6,0,10.1,2.9,0,0,closure_clean.rst
closure_1_1_bank,clean make signoff (SIGNOFF PASS; release SIGNOFF PASS),14293,178.632 x 94.77,east quarter,15809,3181.2,53.8,58.5,143.4,0,6.1,0.7,0,0,closure_1_1.rst
closure_1_1_top,clean make signoff (SIGNOFF FAIL: ir drc),24350,369.684 x 241.92,west east south,27123,4354.3,24.7,25.2,52.7,0,3.6,3.9,0,20,closure_1_1.rst
release_1_1_bank,clean release run (SIGNOFF PASS; release SIGNOFF PASS),14293,178.632 x 94.77,east quarter,15790,3179.4,53.8,51.0,112.8,0,6.1,2.0,0,0,release_1_1.rst
release_1_1_top,clean release run (SIGNOFF PASS; release SIGNOFF PASS),24185,369.684 x 241.92,west east south,27181,4379.1,24.8,20.5,48.8,0,3.1,1.6,0,0,release_1_1.rst
release_1_2_bank,clean release command at 800 ps (SIGNOFF PASS; release SIGNOFF PASS),13916,178.632 x 94.77,east quarter,15374,3167.0,53.8,37.7,71.1,0,6.6,2.8,0,0,release_1_2.rst
release_1_2_top,clean release command at 800 ps (SIGNOFF PASS; release SIGNOFF PASS),24229,369.684 x 241.92,west east south,27033,4485.9,25.4,-37.9,41.6,0,3.7,7.3,0,0,release_1_2.rst
trial_1_3_gates_bank,"routed trial, SRAM clock gates (sign-off power 36.47 mW; sign-off hold +4.2 ps)",13936,178.632 x 94.77,east quarter,15476,3191.3,53.9,-41.1,111.8,-61.1,6.1,2.9,0,0,power_recovery.rst
trial_1_3_window_top,"routed trial, partitions +9.5 ps at FF outside the clock-level window (FLOW FAIL)",23924,369.684 x 241.92,west east south,26828,,,,27.0,,6.3,9.7,0,not checked,power_recovery.rst
trial_1_3_drift_top,"routed trial, clock-level drift added (sign-off setup +52.7 ps, hold +5.1 ps)",23924,369.684 x 241.92,west east south,26791,4444.7,25.2,-118.2,55.2,-457.1,6.3,9.8,0,not checked,power_recovery.rst
release_1_3_bank,clean release command at 800 ps (SIGNOFF PASS; release SIGNOFF PASS),13936,178.632 x 94.77,east quarter,15527,3194.2,53.9,-41.1,111.8,-61.1,9.1,2.8,0,0,release_1_3.rst
release_1_3_top,clean release command at 800 ps (SIGNOFF PASS; release SIGNOFF PASS),23924,369.684 x 241.92,west east south,27514,4389.7,24.9,-105.9,54.9,-440.7,6.1,10.2,0,0,release_1_3.rst
release_1_4_bank,clean release command at 800 ps (SIGNOFF PASS; release SIGNOFF PASS; exit 0),13936,178.632 x 94.77,east quarter,15333,3165.2,53.7,-22.7,53.0,-44.2,7.2,2.7,0,0,release_1_4.rst
release_1_4_top,clean release command at 800 ps (SIGNOFF PASS; release SIGNOFF PASS; exit 0),23924,369.684 x 241.92,west east south,27033,4364.5,,-87.3,26.6,-347.4,4.1,9.3,0,0,release_1_4.rst
eco_trial_bank,metal-only ECO trial on the 1.5 partition with spares (sign-off of 9 checks; all passed; release build),13936,178.632 x 94.77,east quarter,16061,3262.4,54.3,,134.7,,7.1,2.7,0,0 judged in 13 windows,eco_metal_trial.rst
eco_trial_top,metal-only ECO trial on the 1.5 top with spares (sign-off of 9 checks; all passed; release build),23980,369.684 x 241.92,west east south,27419,4408.5,,,31.4,,4.7,8.9,0,0 judged in 19 windows,eco_metal_trial.rst
