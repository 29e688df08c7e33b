set started [clock milliseconds]
set ::clock_tree_built 1
source flow/load.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base [file rootname $::env(FLOW_INPUT)]
set out $::env(FLOW_DIR)/$::env(FLOW_STAGE)
file mkdir $::env(FLOW_DIR)/reports
if {[info exists eco_hold_margin]} {
  set hold_margin $eco_hold_margin
}

# Inputs of each kind in the order that the change lists them, and the output pin.
set function_pins {
  nand2 {{A B} Y} nor2 {{A B} Y} aoi22 {{A1 A2 B1 B2} Y} oai21 {{A1 A2 B} Y} xor2 {{A B} Y}
  mux2 {{A1 A2 B2} Y} inv {A Y} buf2 {A Y} buf4 {A Y} delay {A Y} flop {D QN}
}

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# READ THE CHANGE
# A net is a pin of the base (INSTANCE/PIN, for the net on that pin), a net of the base by
# name, or a new net that exactly one new gate drives.
set gates {}
set moves {}
set load_moves {}
set file [open $::env(ECO_CHANGE)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} {
    continue
  }
  set words [lassign $words command]
  switch $command {
    gate {
      set words [lassign $words function output]
      if {![dict exists $function_pins $function]} {
        flow_fail "$::env(ECO_CHANGE):$number: no spare function $function"
      }
      if {[llength $words] != [llength [lindex [dict get $function_pins $function] 0]]} {
        flow_fail "$::env(ECO_CHANGE):$number: $function takes [llength [lindex [dict get $function_pins $function] 0]] inputs"
      }
      lappend gates [dict create function $function output $output inputs $words line $number]
    }
    flop {
      if {[llength $words] != 2} {
        flow_fail "$::env(ECO_CHANGE):$number: flop takes an output and a D net"
      }
      lassign $words output data
      lappend gates [dict create function flop output $output inputs [list $data] line $number]
    }
    move {
      if {[llength $words] != 2} {
        flow_fail "$::env(ECO_CHANGE):$number: move takes a pin and a net"
      }
      lappend moves $words
    }
    loads {
      if {[llength $words] != 2} {
        flow_fail "$::env(ECO_CHANGE):$number: loads takes a net of the base and a net"
      }
      lappend load_moves $words
    }
    default {
      flow_fail "$::env(ECO_CHANGE):$number: unknown command $command"
    }
  }
}
close $file

set new_nets {}
foreach gate $gates {
  set output [dict get $gate output]
  if {[string first / $output] >= 0 || [$block findNet $output] ne "NULL" || [dict exists $new_nets $output]} {
    flow_fail "$::env(ECO_CHANGE):[dict get $gate line]: output $output must be a new net, driven once"
  }
  dict set new_nets $output 1
}

proc base_iterm {token} {
  set cut [string last / $token]
  set inst [$::block findInst [string range $token 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    flow_fail "$::env(ECO_CHANGE): no instance [string range $token 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $token [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    flow_fail "$::env(ECO_CHANGE): no pin $token"
  }
  return $iterm
}

# Every reference is resolved before anything is changed, so that moved pins keep their
# base nets as references.
set nets {}
proc resolve {token} {
  if {[dict exists $::nets $token]} {
    return [dict get $::nets $token]
  }
  if {[string first / $token] >= 0} {
    set net [[base_iterm $token] getNet]
    if {$net eq "NULL"} {
      flow_fail "$::env(ECO_CHANGE): $token is on no net"
    }
  } elseif {[dict exists $::new_nets $token]} {
    set net [odb::dbNet_create $::block $token]
  } else {
    set net [$::block findNet $token]
    if {$net eq "NULL"} {
      flow_fail "$::env(ECO_CHANGE): $token is no net of the base and no new gate drives it"
    }
  }
  dict set ::nets $token $net
  return $net
}
foreach gate $gates {
  foreach token [concat [dict get $gate inputs] [list [dict get $gate output]]] {
    resolve $token
  }
}
foreach move $moves {
  base_iterm [lindex $move 0]
  resolve [lindex $move 1]
}

# Every load of a base net moves with loads, scan inputs aside, so that the chains stay as
# they were stitched.
foreach entry $load_moves {
  lassign $entry from to
  if {[dict exists $new_nets $from]} {
    flow_fail "$::env(ECO_CHANGE): loads takes the loads of a net of the base, and $from is new"
  }
  set net [resolve $from]
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
    flow_fail "$::env(ECO_CHANGE): $from drives a port, which loads cannot move"
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend moves [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $to]
      incr count
    }
  }
  if {!$count} {
    flow_fail "$::env(ECO_CHANGE): $from has no load to move"
  }
  resolve $to
}

# BASE RECORD
# Master, place and orientation of every instance, to prove at the end that none changed.
proc cell_record {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set base_cells [cell_record]

# TIMING
# Each mode with its own constraints at both corners, then back to the flow's view, which
# times the functional constraints with the scan enable free.
proc flow_view {} {
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::scan_enable]
}

proc mode_view {mode} {
  read_constraints sdc/$::env(FLOW_LEVEL).$mode.sdc
  set_propagated_clock [all_clocks]
}

proc timing_figures {} {
  set figures {}
  foreach mode {func shift} {
    mode_view $mode
    foreach corner {slow fast} {
      dict set figures ${mode}_setup_$corner [worst_slack -max -corner $corner]
      dict set figures ${mode}_hold_$corner [worst_slack -min -corner $corner]
    }
  }
  flow_view
  dict set figures max_slew_violations [sta::max_slew_violation_count]
  dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures max_fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# Endpoints under setup 0 or under the hold margin, in either mode, with their worst slack in
# ps (path ends give slack in seconds).
proc failing_endpoints {} {
  set found {}
  foreach mode {func shift} {
    mode_view $mode
    foreach {delay corner limit} [list max slow 0 min fast $::hold_margin min slow $::hold_margin] {
      foreach end [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        set ::endpoint_pins($pin) [$end pin]
        if {![dict exists $found $pin $delay] || $slack < [dict get $found $pin $delay]} {
          dict set found $pin $delay $slack
        }
      }
    }
  }
  flow_view
  return $found
}

time_routed_wires $base.spef
set before [timing_figures]
set base_failing [failing_endpoints]

# SPARES
set groups [spare_groups]
if {![dict size $groups]} {
  flow_fail "[file tail $::env(FLOW_INPUT)] holds no spare cells"
}
set free {}
dict for {group kinds} $groups {
  dict for {kind insts} $kinds {
    foreach inst $insts {
      if {$kind ne "tie" && [spare_is_free $inst]} {
        dict lappend free $kind $inst
      }
    }
  }
}
puts "FLOW eco_metal spare groups [dict size $groups]"

# Place of a pin: the middle of its shapes, which on a macro lies far from the instance's
# center, or else the instance's center.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  inst_center [$iterm getInst]
}

# Place of the driving pin of a net, or of its port.
proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {}
}

proc distance {point other} {
  expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

# The free spare of a kind with the least Manhattan distance summed over the points.
proc take_spare {kind points} {
  if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
    flow_fail "no free spare of kind $kind is left"
  }
  set best {}
  foreach inst [dict get $::free $kind] {
    set center [inst_center $inst]
    set sum 0
    foreach point $points {
      incr sum [distance $center $point]
    }
    if {$best eq {} || $sum < $best_sum} {
      set best $inst
      set best_sum $sum
    }
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

# The mux takes the inverter of its own group for the select.
proc group_inverter {inst} {
  regexp {^spare_g[0-9]+} [$inst getName] prefix
  foreach candidate [dict get $::free inv] {
    if {[string match ${prefix}_* [$candidate getName]]} {
      dict set ::free inv [lsearch -all -inline -not -exact [dict get $::free inv] $candidate]
      return $candidate
    }
  }
  flow_fail "[$inst getName] has no free inverter in its group for the select"
}

# REWIRING
# Nets whose pins change lose their wires, and the router lays them again.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc wire_spare {inst function inputs output} {
  $inst setDoNotTouch 0
  lassign [dict get $::function_pins $function] pins output_pin
  if {$function eq "mux2"} {
    set inverter [group_inverter $inst]
    $inverter setDoNotTouch 0
    set select [odb::dbNet_create $::block [$output getName]_select_n]
    reconnect [$inverter findITerm A] [lindex $inputs 0]
    reconnect [$inverter findITerm Y] $select
    reconnect [$inst findITerm B1] $select
    lappend ::used [list [$inverter getName] inv "select of [$inst getName]" 0]
  }
  foreach pin $pins net $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  reconnect [$inst findITerm $output_pin] $output
}

# Points that a gate should lie near: the drivers of the base nets that it reads, the pins
# that move onto its output, and gates of this change already placed on its new nets.
proc gate_points {gate placed} {
  set points {}
  foreach token [dict get $gate inputs] {
    if {[dict exists $placed $token]} {
      lappend points {*}[dict get $placed $token]
    } elseif {![dict exists $::new_nets $token]} {
      set point [net_driver_point [dict get $::nets $token]]
      if {[llength $point]} {
        lappend points $point
      }
    }
  }
  foreach move $::moves {
    if {[lindex $move 1] eq [dict get $gate output]} {
      lappend points [pin_point [base_iterm [lindex $move 0]]]
    }
  }
  set output [dict get $gate output]
  if {[dict exists $placed $output]} {
    lappend points {*}[dict get $placed $output]
  }
  return $points
}

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -start_incremental

# GATES ONTO SPARES
# Gates with points of the base are mapped first, then those that only meet other new
# gates, until every gate has a spare.
set used {}
set placed {}
set waiting $gates
while {[llength $waiting]} {
  set next {}
  foreach gate $waiting {
    set points [gate_points $gate $placed]
    if {![llength $points]} {
      lappend next $gate
      continue
    }
    set function [dict get $gate function]
    set inst [take_spare $function $points]
    set center [inst_center $inst]
    set span 0
    foreach point $points {
      set span [expr {max($span, [distance $center $point])}]
    }
    lappend used [list [$inst getName] $function "line [dict get $gate line], [dict get $gate output]" $span]
    wire_spare $inst $function [lmap token [dict get $gate inputs] {dict get $nets $token}] \
      [dict get $nets [dict get $gate output]]
    foreach token [concat [dict get $gate inputs] [list [dict get $gate output]]] {
      if {[dict exists $new_nets $token]} {
        dict lappend placed $token $center
      }
    }
  }
  if {[llength $next] == [llength $waiting]} {
    flow_fail "[llength $next] gates of the change meet no net of the base"
  }
  set waiting $next
}
foreach move $moves {
  lassign $move pin token
  reconnect [base_iterm $pin] [dict get $nets $token]
}

# ROUTING
# The router can stop on a pin that it finds no access to (DRT-1231), on nets that the change
# did not touch. Their wires are removed too and the route is run again.
set recovered {}
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc nets_in_message {message} {
  set found {}
  foreach token [regexp -all -inline {[^\s'"(),;]+} $message] {
    set token [string trimright [string map {\\ {}} $token] .:]
    set net [$::block findNet $token]
    if {$net eq "NULL" && [string first / $token] > 0} {
      set cut [string last / $token]
      set inst [$::block findInst [string range $token 0 [expr {$cut - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $token [expr {$cut + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set found [$net getName] 1
    }
  }
  dict keys $found
}

proc route_changed {} {
  set report $::env(FLOW_DIR)/reports/eco_metal_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    set status [catch {detailed_route -bottom_routing_layer [lindex $::signal_layers 0] \
      -top_routing_layer [lindex $::signal_layers end] -output_drc $report -verbose 1} message]
    if {!$status} {
      break
    }
    set names [nets_in_message $message]
    if {![string match *1231* $message] || ![llength $names] || $attempt == 3} {
      flow_fail "detailed routing of the ECO stopped after $attempt attempts: $message"
    }
    puts "FLOW eco_metal DRT-1231 on [llength $names] nets, routing them again: [lrange $names 0 9]"
    global_route -start_incremental
    destroy_wires $names
    lappend ::recovered {*}$names
    global_route -end_incremental
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "FLOW eco_metal route_violations $violations"
  if {$violations} {
    flow_fail "$violations routing violations are left after the ECO (reports/eco_metal_drc.rpt)"
  }
}

proc route_touched {} {
  destroy_wires [dict keys $::touched]
  global_route -end_incremental
  route_changed
  set antennas [check_antennas]
  if {$antennas} {
    flow_fail "$antennas nets break the antenna rules after the ECO, and a metal-only change adds no diode"
  }
}

# Extraction as sign-off does it, on the DEF as written.
proc extract_result {} {
  write_def $::out.def
  read_routed_parasitics $::out.def $::out.spef
}

route_touched
extract_result

# REPAIR BY SPARES
# An endpoint that the change pushed under setup 0 or under the hold margin gets a spare: the
# delay cell ahead of a hold endpoint, a buffer ahead of a setup endpoint. Nothing is added,
# moved or resized. An endpoint already under the bar in the base counts only when it lost
# more than 1 ps, which the new wires of neighbouring nets can cost.
set repairs {}
for {set round 1} {$round <= 3} {incr round} {
  set failing [failing_endpoints]
  set new {}
  dict for {pin delays} $failing {
    dict for {delay slack} $delays {
      if {![dict exists $base_failing $pin $delay] || $slack < [dict get $base_failing $pin $delay] - 1.0} {
        dict set new $pin $delay $slack
      }
    }
  }
  if {![dict size $new]} {
    break
  }
  if {$round == 3} {
    flow_fail "[dict size $new] endpoints still fail after two rounds of spare repair: [lrange [dict keys $new] 0 4]"
  }
  global_route -start_incremental
  dict for {pin delays} $new {
    set kind [expr {[dict exists $delays max] ? "buf4" : "delay"}]
    set iterm [sta::sta_to_db_pin $::endpoint_pins($pin)]
    if {$iterm eq "NULL" || $iterm eq ""} {
      flow_fail "failing endpoint $pin is no instance pin"
    }
    set inst [take_spare $kind [list [pin_point $iterm]]]
    set net [$iterm getNet]
    set ahead [odb::dbNet_create $block [$inst getName]_out]
    wire_spare $inst $kind [list $net] $ahead
    reconnect $iterm $ahead
    lappend used [list [$inst getName] $kind "repair of $pin" [distance [inst_center $inst] [pin_point $iterm]]]
    lappend repairs "$pin [dict keys $delays] [join [dict values $delays] /] ps: [$inst getName]"
    puts "FLOW eco_metal repair $pin with [$inst getName]"
  }
  route_touched
  extract_result
}

# FROZEN CELLS
set moved {}
dict for {name place} [cell_record] {
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $place} {
    lappend moved $name
  }
}
if {[dict size $base_cells] != [llength [$block getInsts]] || [llength $moved]} {
  flow_fail "cells changed by the ECO: [lrange $moved 0 9]"
}

# WRITE
global_connect
check_supplies
write_db $out.odb
write_verilog $out.v
set after [timing_figures]

# CHANGED PATHS
# Functional setup at SS and hold at FF on the pins that the change moved and on the D inputs
# of the spare flops that it took, for a pin inside the logic through it.
set change_pins [lmap move $moves {lindex $move 0}]
foreach entry $used {
  if {[lindex $entry 1] eq "flop"} {
    lappend change_pins [lindex $entry 0]/D
  }
}
mode_view func
set pin_slacks {}
foreach name $change_pins {
  set pin [sta::db_to_sta_pin [base_iterm $name]]
  set row [list $name]
  foreach {delay corner} {max slow min fast} {
    set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner]
    if {![llength $ends]} {
      set ends [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    }
    lappend row [expr {[llength $ends] ? [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
  }
  lappend pin_slacks $row
}
flow_view

# WIRES MOVED BEYOND THE CHANGE
# Each net's routing in the base DEF and in the result, compared line by line in any order.
proc def_wires {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set wires {}
  foreach block [lrange [split [string map {"\n    - " \x01} [string range $text $start $end]] \x01] 1 end] {
    set name [string map {\\ {}} [lindex [split $block] 0]]
    set routed [string first "+ ROUTED" $block]
    set lines {}
    if {$routed >= 0} {
      set lines [lsort [lmap line [split [string range $block $routed end] \n] {string trim $line " ;"}]]
    }
    dict set wires $name $lines
  }
  return $wires
}
set base_wires [def_wires $base.def]
set result_wires [def_wires $out.def]
set rerouted [lsort -unique [concat [dict keys $touched] $recovered]]
set others {}
dict for {name lines} $result_wires {
  if {$name in $rerouted} {
    continue
  }
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $lines} {
    lappend others $name
  }
}

# REPORT
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open $::env(FLOW_DIR)/reports/eco_metal.txt w]
puts $report "Metal-only ECO of $design on [file tail $::env(FLOW_INPUT)] from [file tail $::env(ECO_CHANGE)]\n"
puts $report [format "%-24s %-7s %10s  %s" spare function "span um" use]
foreach entry $used {
  lassign $entry name function use span
  puts $report [format "%-24s %-7s %10s  %s" $name $function [um $span] $use]
}
puts $report "\nThe span is the Manhattan distance from the spare to its farthest pin of the base or of a"
puts $report "gate of the change placed before it.\n"
puts $report [format "%-28s %10s %10s" figure before after]
foreach {name value} $before {
  puts $report [format "%-28s %10.2f %10.2f" $name $value [dict get $after $name]]
}
puts $report "\nChanged paths, functional mode, in ps:"
puts $report [format "  %-44s %10s %10s" pin "setup SS" "hold FF"]
foreach row $pin_slacks {
  puts $report [format "  %-44s %10s %10s" {*}$row]
}
puts $report "\nRepairs by spares: [llength $repairs]"
foreach line $repairs {
  puts $report "  $line"
}
puts $report "\nNets rerouted, their wires removed by the ECO ([llength $rerouted]):"
foreach name $rerouted {
  puts $report "  $name"
}
puts $report "\nNets whose wires the router also changed ([llength $others]):"
foreach name $others {
  puts $report "  $name"
}
puts $report [format "\nWall time of the stage: %.1f s" $seconds]
close $report

puts "FLOW eco_metal spares used [llength $used], repairs [llength $repairs]"
foreach entry $used {
  puts "FLOW eco_metal spare [lindex $entry 0] [lindex $entry 1] span_um [um [lindex $entry 3]]"
}
foreach {name value} $before {
  puts [format "FLOW eco_metal %s before %.2f after %.2f" $name $value [dict get $after $name]]
}
foreach row $pin_slacks {
  puts "FLOW eco_metal path [lindex $row 0] setup_slow [lindex $row 1] hold_fast [lindex $row 2]"
}
puts "FLOW eco_metal nets rerouted [llength $rerouted], also moved by the router [llength $others]: [lrange $others 0 19]"
puts [format "FLOW eco_metal wall_s %.1f" $seconds]

# CHECKS
set missed {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    if {[dict get $after ${mode}_setup_$corner] < 0} {
      lappend missed "$mode setup at $corner"
    }
    if {[dict get $after ${mode}_hold_$corner] < 0} {
      lappend missed "$mode hold at $corner"
    }
  }
}
foreach limit {max_slew_violations max_capacitance_violations max_fanout_violations} {
  if {[dict get $after $limit] > [dict get $before $limit]} {
    lappend missed $limit
  }
}
foreach row $pin_slacks {
  if {"none" in $row} {
    lappend missed "no timed path to [lindex $row 0]"
  }
}
if {[llength $missed]} {
  file delete $out.odb
  flow_fail "the ECO leaves [join $missed {, }]"
}
