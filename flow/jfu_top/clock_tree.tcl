source flow/load.tcl
source flow/jfu_top/clock_lib.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIFO SRAM CLOCK GATES
# Each FIFO SRAM clock pin is driven by its own clock gate from the SRAM wrapper. Left on the
# clock net, the gates would be balanced with the egress registers and the SRAMs clocked a
# gate delay late, so their clock inputs leave the net while the tree is built and join the
# tree after it.
set sram_gates [sram_clock_gates]
foreach gate $sram_gates {
  [$gate findITerm $sram_gate_clock_pin] disconnect
}

# CLOCK ROOT
# The channel has no rows, so the trunk from the south pin runs up it unbuffered. The root
# buffer stands at the band center, above the channel, and the tree builder adds one
# repeater where the trunk enters the band.
set channel_west [[[$block findInst u_bank2] getBBox] xMax]
set channel_east [[[$block findInst u_bank3] getBBox] xMin]
set root_x [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
set root_y [expr {$core_margin + $bank_height + $band_height / 2}]
set root [insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $clock_port]]] \
  -buffer_cell $clock_root_buffer -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# TREE
# The partition clock pins stay on the net. Their timing views carry the partition tree as
# min and max_clock_tree_path, so the builder feeds each pin earlier than the top
# registers by that insertion delay.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# FIFO SRAM CLOCK GATES PLACES
# Both gates stand west of the western SRAM at the height of the clock pins, since the gap
# between the SRAMs is closed to cells.
set srams [lmap gate $sram_gates {sram_of_gate $gate}]
set west_sram [lindex [lsort -integer -index 1 [lmap sram $srams {list $sram [[$sram getBBox] xMin]}]] 0 0]
foreach gate $sram_gates {
  lassign [[[sram_of_gate $gate] findITerm $macro_clock_pin] getAvgXY] found pin_x pin_y
  set x [expr {[[$west_sram getBBox] xMin] - round([lindex $macro_halo 0] * $dbu) - [[$gate getMaster] getWidth]}]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# FIFO SRAM CLOCK GATE FEEDS
# Each gate is fed from the net of the ungated tree, and is of the size among
# sram_gate_cells, that bring its SRAM clock pin nearest the register mean less
# macro_clock_advance with a transition under sram_clock_slew_limit. Tree nets whose drivers
# lie within macro_clock_reach and arrive before the target are tried, those nearest the
# target first.
set tree_nets [clock_tree_nets $clock_port]
set target [expr {[mean_clock_arrival $clock_port slow] - $macro_clock_advance}]
set gate_masters [lmap name $sram_gate_cells {[ord::get_db] findMaster $name}]
foreach gate $sram_gates {
  set sram [sram_of_gate $gate]
  set sram_pin [get_pins [$sram getName]/$macro_clock_pin]
  lassign [$gate getLocation] x y
  set candidates {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $macro_clock_reach * $dbu} {
        continue
      }
      set time [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
      if {$time ne "" && $time < $target} {
        lappend candidates [list $net [expr {$target - $time}]]
      }
    }
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 11] {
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
    flow_fail "no tree net within $macro_clock_reach um of [$gate getName] arrives before the target"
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

# PARTITION CLOCK PINS
# The builder balances each partition pin on the clock tree delays of its view, whose early
# end is the partition's advanced SRAM clock. From this estimate to the routed layout the
# offset of a partition's registers from the top register mean (bank_offset) rises by up to
# clock_level_drift, so each offset is taken with that drift added. Where either corner then
# lies outside clock_level_window, or early by more than half its early side, the pin is
# tried on each tree net whose driver lies within macro_clock_reach, and behind each buffer
# size of the tree's list. The pin keeps the choice that lies inside the window at both
# corners nearest the top mean, or nearest the window if none lies inside.
# Distance of an offset from the window, or, inside it, its distance from the top mean as a
# fraction below one, so that any offset inside ranks before any outside.
proc window_miss {offset early late} {
  if {$offset < $early} {
    return [expr {1.0 + $early - $offset}]
  }
  if {$offset > $late} {
    return [expr {1.0 + $offset - $late}]
  }
  return [expr {abs($offset) / (abs($early) + abs($late) + 1.0)}]
}

# The worse corner's miss, and the offsets as estimated, for a partition as it is connected.
proc level_trial {name means early late} {
  set worst 0.0
  set offsets {}
  foreach corner {slow fast} {
    set offset [bank_offset $name $corner [dict get $means $corner]]
    if {$offset eq ""} {
      flow_fail "no insertion delay for $name: BANK_CLOCK_REPORT names no partition clock report"
    }
    lappend offsets $offset
    set predicted [expr {$offset + [dict get $::clock_level_drift $corner]}]
    set worst [expr {max($worst, [window_miss $predicted $early $late])}]
  }
  list $worst {*}$offsets
}

lassign $clock_level_window early late
foreach {name column row orientation} $bank_places {
  set means [dict create slow [mean_clock_arrival $clock_port slow] fast [mean_clock_arrival $clock_port fast]]
  set iterm [[$block findInst $name] findITerm $macro_clock_pin]
  lassign [level_trial $name $means $early $late] miss slow fast
  if {$miss < 1.0 && $slow + [dict get $clock_level_drift slow] >= $early / 2.0} {
    puts [format "FLOW bank_clock %s %+.1f ps, %+.1f ps at FF, left as built" $name $slow $fast]
    continue
  }
  set as_built [list $slow $fast]
  set home [$iterm getNet]
  set best [list $home none $miss $slow $fast]
  set buffer [insert_buffer -load_pins [get_pins $name/$macro_clock_pin] -buffer_cell [lindex $clock_buffers 0] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock]
  set inst [$block findInst [get_full_name $buffer]]
  set input [$inst findITerm A]
  set output_net [[$inst findITerm Y] getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $macro_clock_reach * $dbu} {
      continue
    }
    $input disconnect
    $input connect $net
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set trial [level_trial $name $means $early $late]
    if {[lindex $trial 0] < [lindex $best 2]} {
      set best [list $net none {*}$trial]
    }
    $iterm disconnect
    $iterm connect $output_net
    foreach cell $clock_buffers {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [level_trial $name $means $early $late]
      if {[lindex $trial 0] < [lindex $best 2]} {
        set best [list $net $cell {*}$trial]
      }
    }
  }
  lassign $best net sized miss slow fast
  if {$sized eq "none"} {
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  } else {
    $input disconnect
    $input connect $net
    replace_cell $buffer $sized
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
  puts [format "FLOW bank_clock %s %+.1f ps, %+.1f ps at FF as built; %+.1f, %+.1f ps from %s%s" $name \
    {*}$as_built $slow $fast [$net getName] [expr {$sized eq "none" ? "" : " behind a $sized"}]]
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER
source flow/scan_reorder.tcl
estimate_parasitics -placement

# HOLD BEFORE SETUP
# Setup repair also mends the hold misses that it meets, with plain buffers, since the delay
# cells are barred for it. The input ports miss hold by up to 33 ps here, so hold is repaired
# first, with the delay cells.
set cells_before_hold [llength [$block getInsts]]
repair_hold
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired in functional mode. With the scan enable free, its paths into the
# partitions would ask for the functional period, which they never get: in shift it is 10 ns.
# With the enable held at 0 its buffers carry a constant, and repair would take them out and
# leave one net with far more loads than the tree allows, so the tree's nets are held.
set scan_enable_nets [scan_enable_tree_nets]
set_dont_touch $scan_enable_nets
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
unset_dont_touch $scan_enable_nets
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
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
report_to cts_skew.txt {report_clock_skew -include_internal_latency}

# FIGURES
set figures [placement_figures]
print_placement_figures $figures
puts [format "FLOW hold_cells %d" [expr {$hold_cells + [llength [$block getInsts]] - $cells_before_hold}]]
print_timing_figures
source flow/jfu_top/clock_report.tcl
check_budgets $figures

write_verilog $::env(FLOW_DIR)/$::env(FLOW_STAGE).v
save_stage $::env(FLOW_STAGE) 1
