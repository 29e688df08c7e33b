source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# The nets into the macro pins named in hold_free_pins take no buffer, so hold delay lands
# on the branches before their last gate and stays out of the merge loop.
foreach macro [macro_insts] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    foreach pattern $hold_free_pins {
      if {$net ne "NULL" && [string match $pattern [[$iterm getMTerm] getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}
set cells_before_hold [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# CHECKS
check_placement
check_supplies
estimate_parasitics -placement
report_to setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
report_to hold_paths.txt {report_checks -path_delay min -corner fast -group_path_count 20}
report_to design_area.txt {report_design_area}

# Functional mode holds scan_en low, which takes its tree off the timed paths.
set_case_analysis 0 [get_ports $scan_enable]
set func_wns [worst_slack -max -corner slow]
set func_tns [total_negative_slack -max -corner slow]
report_to func_setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
unset_case_analysis [get_ports $scan_enable]

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "FLOW cells %d" $cells]
puts [format "FLOW hold_cells %d" [expr {[llength [$block getInsts]] - $cells_before_hold}]]
puts [format "FLOW slvt_pct %.1f" $slvt_pct]
puts [format "FLOW cell_area_um2 %.1f" $cell_area]
puts [format "FLOW utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "FLOW setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts [format "FLOW setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts [format "FLOW hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts [format "FLOW func_setup_wns_slow_ps %.1f" $func_wns]
puts [format "FLOW func_setup_tns_slow_ps %.1f" $func_tns]

# IR DROP ESTIMATE
# Ideal wires and a flat activity, with each macro at its stated power, fed at the supply pins.
set_power_activity -global -activity $power_activity
foreach macro [macro_insts] {
  set power $macro_power
  if {![string is double -strict $power]} {
    set power [dict get $macro_power [[$macro getMaster] getName]]
  }
  set_pdnsim_inst_power -inst [$macro getName] -power $power -corner slow
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -fed_at_ports
}

# BUDGETS
set over {}
if {$cells > $cell_budget} {
  lappend over "$cells cells against a budget of $cell_budget"
}
if {$slvt_pct > $slvt_limit} {
  lappend over [format "%.1f%% SLVT cells against a limit of %.1f%%" $slvt_pct $slvt_limit]
}
if {[llength $over]} {
  flow_fail "over budget: [join $over {; }]"
}

write_verilog $::env(FLOW_DIR)/$::env(FLOW_STAGE).v
save_stage $::env(FLOW_STAGE) 1
