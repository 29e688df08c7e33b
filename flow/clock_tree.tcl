source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM clock pin is driven by its own clock gate from the SRAM wrapper. Left on the clock
# net, the gates would be balanced with the registers and the SRAMs clocked a gate delay late,
# so their clock inputs leave the net while the tree is built and join the tree after it.
set sram_gates [sram_clock_gates]
foreach gate $sram_gates {
  [$gate findITerm $sram_gate_clock_pin] disconnect
}

# TREE
# Buffers only, so every net of the ungated tree carries the clock unchanged.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# SRAM CLOCK GATE PLACES
# Each gate stands in the channel beside its SRAM's clock pin, just outside the halo.
set dbu [$block getDbUnitsPerMicron]
foreach gate $sram_gates {
  set sram [sram_of_gate $gate]
  set box [$sram getBBox]
  lassign [[$sram findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set halo [expr {round([lindex $macro_halo 0] * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - $width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK GATE FEEDS
# Each gate is fed from the net of the ungated tree, and is of the size among
# sram_gate_cells, that bring its SRAM clock pin nearest the register mean less
# macro_clock_advance with a transition under sram_clock_slew_limit. The
# macro_clock_candidates tree nets whose drivers lie nearest the gate are tried.
set target [expr {[mean_clock_arrival $clock_port slow] - $macro_clock_advance}]
set tree_nets [clock_tree_nets $clock_port]
set gate_masters [lmap name $sram_gate_cells {[ord::get_db] findMaster $name}]
foreach gate $sram_gates {
  set sram [sram_of_gate $gate]
  set sram_pin [get_pins [$sram getName]/$macro_clock_pin]
  lassign [$gate getLocation] x y
  set candidates {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
        lappend candidates [list $net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      }
    }
  }
  set candidates [lrange [lsort -integer -index 1 $candidates] 0 $macro_clock_candidates-1]
  set best {}
  foreach candidate $candidates {
    set net [lindex $candidate 0]
    [$gate findITerm $sram_gate_clock_pin] connect $net
    foreach master $gate_masters {
      $gate swapMaster $master
      estimate_parasitics -placement
      set arrival [clock_arrival $sram_pin slow]
      set slew [pin_slew $sram_pin slow]
      if {$arrival eq ""} {
        continue
      }
      set miss [expr {abs($arrival - $target) + ($slew > $sram_clock_slew_limit ? 1000.0 : 0.0)}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $net $miss $arrival $master $slew]
      }
    }
    [$gate findITerm $sram_gate_clock_pin] disconnect
  }
  if {$best eq {}} {
    flow_fail "no tree net clocks [$sram getName] through [$gate getName]"
  }
  lassign $best net miss arrival master slew
  $gate swapMaster $master
  [$gate findITerm $sram_gate_clock_pin] connect $net
  set_dont_touch [get_cells [$gate getName]]
  puts [format "FLOW sram_clock %s %s from %s: %.1f ps for %.1f, slew %.1f ps" [$sram getName] \
    [$master getName] [$net getName] $arrival $target $slew]
}
detailed_placement
estimate_parasitics -placement
check_sram_gates

# SCAN ORDER
source flow/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired in functional mode. With the scan enable free, its paths to the SRAM clock
# gates, whose clocks run ahead, would be buffered to meet the functional period, which they
# never need: in shift it is 10 ns. Its tree is held, since repair would take out the buffers
# of a constant net.
set scan_enable_nets [scan_enable_tree_nets]
set_dont_touch $scan_enable_nets
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
unset_dont_touch $scan_enable_nets
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# The delay cells are barred from every other repair and freed for this one only, because
# one of them gives the delay of two or three buffers.
set cells_before_hold [llength [$block getInsts]]
repair_hold
detailed_placement
estimate_parasitics -placement

# CHECKS
global_connect
check_placement
check_supplies
report_to cts_setup_paths.txt {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew}}
report_to cts_hold_paths.txt {report_checks -path_delay min -corner fast -group_path_count 20}
report_to cts_skew.txt {report_clock_skew}

# FIGURES
set figures [placement_figures]
print_placement_figures $figures
puts [format "FLOW hold_cells %d" [expr {[llength [$block getInsts]] - $cells_before_hold}]]
print_timing_figures
source scripts/clock_report.tcl
check_budgets $figures

save_stage $::env(FLOW_STAGE) 1
