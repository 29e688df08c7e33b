# LIBRARIES
# The partition is read as its own netlist, so only the kit views are loaded.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier jfu_top
# Linking uniquifies the copies (jfu_bank_u_bank1 and so on), so they are found by kind.
set banks [lmap inst [get_cells -filter "is_hierarchical == 1 && ref_name =~ jfu_bank*" *] {get_full_name $inst}]
if {[llength $banks] != 4} {
  puts "FLAT FAIL: [llength $banks] partitions linked, four expected"
  exit 1
}

# PARASITICS
# The top file covers the band and the wires between the levels. Each copy of the partition
# takes the same partition file under its own instance name.
proc read_parasitics {banks} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}

# PORT REFERENCE
# The unit's port budgets count from the mean clock arrival at the top registers, as the
# top's constraints say and its hand-off file resolves. Here the sign-off helper would take
# the partitions' registers into that mean, and its register would lie elsewhere. A first pass
# with the clock alone (its port drive and the derates as in the constraints) finds the top
# register nearest the mean of the top registers, which the constraints then take
# (top_port_reference in sdc/jfu_top.common.sdc).
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
set top_mean ""
if {$::clock_tree_built} {
  set period_interp [interp create]
  $period_interp eval {source sdc/jfu_clock.sdc}
  create_clock -name clk -period [$period_interp eval {set period}] [get_ports clk]
  interp delete $period_interp
  set_propagated_clock [all_clocks]
  # The mode's scan enable, so that in shift only the registers that the clock reaches count.
  set_case_analysis [expr {$::env(FLAT_MODE) eq "shift"}] [get_ports scan_en]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_parasitics $banks
  set top_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # A partition register's instance name holds its partition's: u_bank0/...
    if {[string first / [get_full_name [get_property $pin instance]]] >= 0} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend top_arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
  }
  if {[llength $top_arrivals] < 1000} {
    puts "FLAT FAIL: [llength $top_arrivals] top registers with a clock arrival, some thousands expected"
    exit 1
  }
  set top_mean [expr {[tcl::mathop::+ {*}[lmap entry $top_arrivals {lindex $entry 1}]] / [llength $top_arrivals]}]
  set ::top_port_reference [lindex [lsort -real -index 1 [lmap entry $top_arrivals {
    list [lindex $entry 0] [expr {abs([lindex $entry 1] - $top_mean)}]
  }]] 0 0]
  puts [format "FLAT %s %s port_reference %s, top register mean %.1f ps over %d registers" \
    $::env(FLAT_MODE) $::env(FLAT_CORNER) $::top_port_reference $top_mean [llength $top_arrivals]]
}

# CONSTRAINTS
read_sdc sdc/jfu_top.$::env(FLAT_MODE).sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# The constraints set port loads, so the parasitics are read (again) after them.
read_parasitics $banks
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORTS)/annotation.txt
set file [open $::env(FLAT_REPORTS)/annotation.txt]
regexp {Found (\d+) unannotated drivers} [read $file] -> unannotated
close $file

# REPORTS
set reports $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Setup path groups by launching and capturing unit (scripts/path_groups_lib.tcl).
source scripts/path_groups_lib.tcl
if {$::env(FLAT_MODE) eq "func"} {
  puts "PATHS [report_path_groups $reports/path_groups.txt "flat, func at $::env(FLAT_CORNER)" 5000]"
}

# Paths that leave or enter a partition, one report for each copy.
foreach bank $banks {
  set pins [get_pins $bank/*]
  report_checks -path_delay max -through $pins -group_path_count 5 > $reports/setup_$bank.txt
  report_checks -path_delay min -through $pins -group_path_count 5 > $reports/hold_$bank.txt
}

# FIGURES
set tag "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s setup_wns_ps %.1f" $tag $setup]
puts [format "FLAT %s setup_tns_ps %.1f" $tag [total_negative_slack -max]]
puts [format "FLAT %s hold_wns_ps %.1f" $tag $hold]
puts [format "FLAT %s hold_tns_ps %.1f" $tag [total_negative_slack -min]]
puts "FLAT $tag unannotated_drivers $unannotated"
foreach bank $banks {
  set pins [get_pins $bank/*]
  set late [sta::format_time [[lindex [find_timing_paths -path_delay max -through $pins] 0] slack] 1]
  set early [sta::format_time [[lindex [find_timing_paths -path_delay min -through $pins] 0] slack] 1]
  puts "FLAT $tag $bank boundary setup_ps $late hold_ps $early"
}

# PORT BUDGETS
# Each copy of the partition was closed for inputs that arrive by half the period and outputs
# that leave by half the period before the next edge, both counted from the mean clock
# arrival (its own constraints, sdc/jfu_clock.sdc). In functional mode every functional pin of
# every copy is held to them: the latest input arrival at most that budget after the mean, the
# earliest no earlier than the mean, and the latest output arrival no later than the period
# less the budget and the setup uncertainty. The scan pins carry data in shift alone, at a
# period of 10 ns.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  list [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]
}

set budget_faults {}
if {$::env(FLAT_MODE) eq "func"} {
  source /opt/signoff/sdc.tcl
  # The partition budgets count from the top register mean too (Partition budgets).
  set mean [expr {$top_mean ne "" ? $top_mean : [mean_clock_arrival clk]}]
  set period [get_property [get_clocks clk] period]
  # The clock file is read in an interpreter of its own, apart from the session's variables.
  set period_interp [interp create]
  $period_interp eval {source sdc/jfu_clock.sdc}
  set input_budget [expr {double([$period_interp eval {set partition_outside}])}]
  interp delete $period_interp
  set output_limit [expr {$period - $input_budget - 25.0}]
  foreach bank $banks {
    set input_late -1e9
    set input_early 1e9
    set output_late -1e9
    set measured {input 0 output 0}
    # A hierarchical pin has no arrival of its own, so an input is read at the cells inside
    # that it feeds, and an output at the cell inside that drives it.
    foreach pin [get_pins $bank/*] {
      if {[regexp "^$bank/(clk|scan_.*)\$" [get_full_name $pin]]} {
        continue
      }
      set input [expr {[get_property $pin direction] eq "input"}]
      set inner [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] \
        -filter [expr {$input ? "direction == input" : "direction == output"}]]
      foreach leaf $inner {
        set times [pin_arrival $leaf]
        if {![llength $times]} {
          continue
        }
        lassign $times early late
        dict incr measured [expr {$input ? "input" : "output"}]
        if {$input} {
          set input_late [expr {max($input_late, $late - $mean)}]
          set input_early [expr {min($input_early, $early - $mean)}]
        } else {
          set output_late [expr {max($output_late, $late - $mean)}]
        }
      }
    }
    if {![dict get $measured input] || ![dict get $measured output]} {
      puts "FLAT FAIL: $tag found no timed input or output pin of $bank"
      exit 1
    }
    puts [format "FLAT %s %s budget input_late_ps %.1f (at most %.0f) input_early_ps %.1f (at least 0) output_late_ps %.1f (at most %.0f)" \
      $tag $bank $input_late $input_budget $input_early $output_late $output_limit]
    if {$input_late > $input_budget || $input_early < 0 || $output_late > $output_limit} {
      lappend budget_faults $bank
    }
  }
}

# FARTHEST SUB-BANK
# A word from the farthest sub-bank of the west pair (sub-bank 0 of u_bank0 and u_bank2, see
# the floorplan note) crosses five register stages on its way east. Each stage is reported
# on its own, since no single timing path spans them: the SRAM read, the partition from the
# sub-bank to its result registers, the result ports into the packer, the packer into the egress,
# and the egress to out_*.
proc cells_named {patterns} {
  set found {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

proc stage_slack {tag name paths file} {
  if {![llength $paths]} {
    puts "FLAT FAIL: $tag no timed path for the farthest sub-bank stage $name"
    exit 1
  }
  set slack [sta::format_time [[lindex $paths 0] slack] 1]
  set path [lindex $paths 0]
  puts [format "FLAT %s farthest %s slack_ps %s from %s to %s" $tag $name $slack \
    [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
  return $slack
}

if {$::env(FLAT_MODE) eq "func"} {
  # The west pair as the top floorplan places it.
  set settings [interp create]
  $settings eval [list source flow/jfu_top/settings.tcl]
  set west {}
  foreach {bank side row orientation} [$settings eval {set bank_places}] {
    if {$side eq "west"} {
      lappend west $bank
    }
  }
  interp delete $settings
  if {[llength $west] != 2} {
    puts "FLAT FAIL: $tag [llength $west] partitions on the west side, two expected"
    exit 1
  }
  set far_file $reports/farthest_subbank.txt
  file delete $far_file
  set far_worst 1e9
  foreach bank $west {
    set sram [cells_named [list "$bank/sub_bank\\\[0\\\].*u_macro"]]
    set subbank [cells_named [list "$bank/sub_bank\\\[0\\\].*"]]
    set arbiter {}
    foreach cell [cells_named [list "$bank/*"]] {
      if {![string match "$bank/sub_bank*" [string map {\\ {}} [get_full_name $cell]]]} {
        lappend arbiter $cell
      }
    }
    set packer [cells_named {u_packer.*}]
    set egress [cells_named {u_egress.*}]
    if {[llength $sram] != 1 || ![llength $subbank] || ![llength $packer] || ![llength $egress]} {
      puts "FLAT FAIL: $tag the farthest sub-bank of $bank, the packer or the egress was not found"
      exit 1
    }
    set stages [list \
      sram_read [find_timing_paths -path_delay max -through [get_pins -of_objects $sram -filter "direction == output"]] \
      partition [find_timing_paths -path_delay max -from $subbank -to $arbiter] \
      crossbar [find_timing_paths -path_delay max -through [get_pins $bank/rsp_*] -to $packer] \
      packer [find_timing_paths -path_delay max -from $packer -to $egress] \
      egress [find_timing_paths -path_delay max -from $egress -to [get_ports out_*]]]
    foreach {name paths} $stages {
      set slack [stage_slack $tag "$bank $name" $paths $far_file]
      set far_worst [expr {min($far_worst, $slack)}]
    }
    report_checks -path_delay max -through [get_pins -of_objects $sram -filter "direction == output"] >> $far_file
    report_checks -path_delay max -through [get_pins $bank/rsp_*] -to $packer >> $far_file
  }
  report_checks -path_delay max -from [cells_named {u_egress.*}] -to [get_ports out_*] >> $far_file
  puts [format "FLAT %s farthest worst_slack_ps %.1f" $tag $far_worst]
}

# VERDICT
if {[llength $budget_faults]} {
  puts "FLAT FAIL: $tag port budgets are broken at [join $budget_faults {, }]"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts [format "FLAT FAIL: %s misses by %.1f ps setup, %.1f ps hold" $tag [expr {min($setup, 0)}] [expr {min($hold, 0)}]]
  exit 1
}
