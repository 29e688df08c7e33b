source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Left on the clock net, the macros would get a tree of their own, clocked well ahead of the
# registers that feed them. Their clock pins leave the net while the tree is built and join
# the register tree after it.
set macro_clocks {}
foreach macro [macro_insts] {
  set iterm [$macro findITerm $macro_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "[$macro getName] has no connected $macro_clock_pin pin"
  }
  lappend macro_clocks $iterm
  $iterm disconnect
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

# MACRO CLOCK BUFFERS
# Each facing pair of macros gets a buffer between its two clock pins. The buffer is fed from
# the net of the ungated tree, and is of the size among macro_clock_buffers, that bring the
# pins nearest the register mean less macro_clock_advance, tried among the
# macro_clock_candidates tree nets whose drivers lie nearest the pair. The sizes give steps
# between the arrivals of neighbouring tree nets.
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set target [expr {[mean_clock_arrival $clock_port slow] - $macro_clock_advance}]
set buffer_masters [lmap name $macro_clock_buffers {[ord::get_db] findMaster $name}]
set buffer_master [lindex $buffer_masters 0]

set pair 0
foreach {left right} $macro_clocks {
  lassign [$left getAvgXY] found left_x left_y
  lassign [$right getAvgXY] found right_x right_y
  set x [expr {($left_x + $right_x) / 2}]
  set y [expr {($left_y + $right_y) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$pair"]
  incr pair
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "[$buffer getName]_clk"]
  [$buffer findITerm Y] connect $output
  $left connect $output
  $right connect $output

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
    [$buffer findITerm A] connect $net
    foreach master $buffer_masters {
      $buffer swapMaster $master
      estimate_parasitics -placement
      set times [lmap pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"] {
        clock_arrival $pin slow
      }]
      set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set miss [expr {abs($arrival - $target)}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $net $miss $arrival $master]
      }
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best net miss arrival master
  $buffer swapMaster $master
  [$buffer findITerm A] connect $net
  puts [format "FLOW macro_clock %s %s at %.1f %.1f from %s: %.1f ps for %.1f" [$buffer getName] \
    [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] $arrival $target]
}
estimate_parasitics -placement

# SCAN ORDER
source flow/scan_reorder.tcl
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup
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
