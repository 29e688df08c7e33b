set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# A level may repair hold to a wider margin here than before routing, to cover what its own
# extraction reads above sign-off's.
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}

# FIGURES ON EXTRACTED WIRES
# The kit has one set of extraction rules, so the one extraction is read for both corners.
proc eco_figures {name} {
  set base $::env(FLOW_DIR)/$::env(FLOW_STAGE)_$name
  write_def $base.def
  read_routed_parasitics $base.def $base.spef
  file delete $base.def $base.spef
  # Setup counts in functional mode, as in the repairs before routing: with the scan enable
  # free its paths to the early SRAM clock gates would ask for the functional period.
  set_case_analysis 0 [get_ports $::scan_enable]
  set setup_wns [worst_slack -max -corner slow]
  set setup_tns [total_negative_slack -max -corner slow]
  unset_case_analysis [get_ports $::scan_enable]
  dict create \
    setup_wns_slow_ps $setup_wns \
    setup_tns_slow_ps $setup_tns \
    hold_wns_fast_ps [worst_slack -min -corner fast] \
    hold_tns_fast_ps [total_negative_slack -min -corner fast] \
    hold_wns_slow_ps [worst_slack -min -corner slow] \
    max_slew_violations [sta::max_slew_violation_count] \
    max_capacitance_violations [sta::max_capacitance_violation_count] \
    max_fanout_violations [sta::max_fanout_violation_count] \
    antenna_nets [check_antennas]
}

proc figure {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  format %.1f $value
}

proc print_eco_figures {label figures} {
  set text [lmap {name value} $figures {string cat $name " " [figure $value]}]
  puts "FLOW eco $label [join $text {, }]"
}

# Setup below 0, hold below the flow's own margin at either corner, and any limit or antenna
# violation.
proc missed_checks {figures} {
  set missed {}
  if {[dict get $figures setup_wns_slow_ps] < 0} {
    lappend missed setup
  }
  if {min([dict get $figures hold_wns_fast_ps], [dict get $figures hold_wns_slow_ps]) < $::hold_margin} {
    lappend missed hold
  }
  if {[dict get $figures max_slew_violations] + [dict get $figures max_capacitance_violations]
      + [dict get $figures max_fanout_violations] > 0} {
    lappend missed limits
  }
  if {[dict get $figures antenna_nets] > 0} {
    lappend missed antennas
  }
  return $missed
}

# LAYOUT RECORD
# Master and place of every cell and the pins of every signal net, to tell what a repair changed.
proc layout_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {list {} [$bterm getName]}]
    dict set nets [$net getName] [lsort $pins]
  }
  dict create cells $cells nets $nets
}

# ROUTE CHECK
proc route_eco {} {
  set report $::env(FLOW_DIR)/reports/eco_route_drc.rpt
  if {[catch {detailed_route -bottom_routing_layer [lindex $::signal_layers 0] \
      -top_routing_layer [lindex $::signal_layers end] -output_drc $report -verbose 1} message]} {
    flow_fail "detailed routing of the ECO stopped: $message"
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "FLOW eco route_violations $violations"
  if {$violations} {
    flow_fail "$violations routing violations are left after the ECO (reports/eco_route_drc.rpt)"
  }
}

# BEFORE
file mkdir $::env(FLOW_DIR)/reports
set before [eco_figures before]
print_eco_figures before $before
set repairs [missed_checks $before]
set title "ECO of $design on [file tail $::env(FLOW_INPUT)], extracted wires, hold margin $hold_margin ps\n"

# NOTHING TO CHANGE
# The input is copied byte for byte, so that the final stage sees the same content and is not
# run again. The copy keeps the input's date and is dated anew, or make would rebuild it on
# every call.
if {![llength $repairs]} {
  set report [open $::env(FLOW_DIR)/reports/eco.txt w]
  puts $report $title
  puts $report [format "%-28s %10s" figure value]
  foreach {name value} $before {
    puts $report [format "%-28s %10s" $name [figure $value]]
  }
  puts $report "\nNothing to change: the routed database is passed through unchanged."
  close $report
  set output $::env(FLOW_DIR)/$::env(FLOW_STAGE).odb
  file copy -force $::env(FLOW_INPUT) $output
  file mtime $output [clock seconds]
  puts "FLOW eco nothing to change"
  exit 0
}
puts "FLOW eco repairs [join $repairs {, }]"
set original [layout_record]

# REPAIR
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental
if {"limits" in $repairs} {
  repair_design
}
if {"setup" in $repairs} {
  set scan_enable_nets [scan_enable_tree_nets]
  set_dont_touch $scan_enable_nets
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup
  unset_case_analysis [get_ports $scan_enable]
  unset_dont_touch $scan_enable_nets
}
if {"hold" in $repairs} {
  repair_hold
}

# CHANGED CELLS
set repaired [layout_record]
set added {}
set resized {}
set moved {}
dict for {name place} [dict get $repaired cells] {
  if {![dict exists $original cells $name]} {
    lappend added $name
    continue
  }
  set old [dict get $original cells $name]
  if {[lindex $old 0] ne [lindex $place 0]} {
    lappend resized $name
  } elseif {$old ne $place} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys [dict get $original cells]] {
  if {![dict exists $repaired cells $name]} {
    lappend removed $name
  }
}
set changed {}
foreach name [concat $added $resized $moved] {
  dict set changed $name 1
}

# LEGALIZATION
# Every unchanged cell is locked, so that only new, resized and moved cells find new sites.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement
check_supplies

# WIRES OF CHANGED NETS
# A net is routed anew when its pins changed or one of its cells was added, resized or moved.
set legal [layout_record]
set rerouted {}
dict for {name pins} [dict get $legal nets] {
  if {![dict exists $original nets $name] || [dict get $original nets $name] ne $pins} {
    lappend rerouted $name
    continue
  }
  foreach pin $pins {
    if {[dict exists $changed [lindex $pin 0]]} {
      lappend rerouted $name
      break
    }
  }
}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "FLOW eco cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
  [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]

# ROUTE
global_route -end_incremental
route_eco

# ANTENNAS
# Rerouted nets can break the antenna rules again, so each repair is routed and checked anew.
set antenna_nets [check_antennas]
set round 0
while {$antenna_nets && $round < 3} {
  repair_antennas -ratio_margin $antenna_margin
  check_placement
  route_eco
  set antenna_nets [check_antennas]
  incr round
}
global_connect
check_supplies

save_stage $::env(FLOW_STAGE)

# AFTER
set after [eco_figures after]
print_eco_figures after $after
print_timing_figures
set left [missed_checks $after]
if {![llength $left]} {
  set left nothing
}
puts "FLOW eco left [join $left {, }]"

# REPORT
# Cells are listed against the routed input, so antenna diodes count among those added.
set final [layout_record]
set new_cells {}
set new_sizes {}
dict for {name place} [dict get $final cells] {
  if {![dict exists $original cells $name]} {
    lappend new_cells "$name [lindex $place 0]"
  } elseif {[lindex [dict get $original cells $name] 0] ne [lindex $place 0]} {
    lappend new_sizes "$name [lindex [dict get $original cells $name] 0] -> [lindex $place 0]"
  }
}

set report [open $::env(FLOW_DIR)/reports/eco.txt w]
puts $report $title
puts $report [format "%-28s %10s %10s" figure before after]
foreach {name value} $before {
  puts $report [format "%-28s %10s %10s" $name [figure $value] [figure [dict get $after $name]]]
}
puts $report "\nRepaired: [join $repairs {, }]. Still missed: [join $left {, }]."
puts $report "Routing violations after the ECO: 0. Antenna repair rounds: $round."
puts $report "Nets rerouted: [llength $rerouted]. Cells removed: [llength $removed]. Cells moved by the repair: [llength $moved]."
puts $report "\nCells added ([llength $new_cells]):"
foreach line [lsort -dictionary $new_cells] {
  puts $report "  $line"
}
puts $report "\nCells resized ([llength $new_sizes]):"
foreach line [lsort -dictionary $new_sizes] {
  puts $report "  $line"
}
close $report
