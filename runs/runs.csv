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
