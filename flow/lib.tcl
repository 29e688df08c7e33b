proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# CONSTRAINTS
# An SDC query that matches nothing is only a warning in the timer, so every query is
# wrapped while the file is read and the run stops on any empty result.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::flow_unmatched {}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::flow_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$status} {
    flow_fail "$file: $message"
  }
  if {[llength $::flow_unmatched]} {
    flow_fail "$file: [llength $::flow_unmatched] queries match nothing: [join $::flow_unmatched {; }]"
  }
}

proc save_stage {name {def 0}} {
  write_db $::env(FLOW_DIR)/$name.odb
  if {$def} {
    write_def $::env(FLOW_DIR)/$name.def
  }
}

proc report_to {name command} {
  set file $::env(FLOW_DIR)/reports/$name
  file mkdir [file dirname $file]
  uplevel #0 [list {*}$command > $file]
}

# ROUTED PARASITICS
# The layout tool's own extractor reads about 10% more wire capacitance than sign-off's on the
# same DEF (runs/correlation.rst), so routed wires are extracted as sign-off extracts them, by
# OpenROAD from the DEF (flow/extract.tcl), and read for both corners.
proc read_routed_parasitics {def spef} {
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_UNITS) [lindex $::env(LIB_SLOW) 0]
  set log [file rootname $spef]_extract.log
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $log 2>@1}]
      || ![file exists $spef]} {
    flow_fail "extraction of $def failed ($log)"
  }
  time_routed_wires $spef
}

# Routed wires are timed as sign-off times them: with the timer settings that the tools name for
# it, and with the port budgets counted from the clock arrival on these wires, so the constraints
# are read again.
proc time_routed_wires {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  if {[info exists ::env(ROUTED_TIMING_HOOK)]} {
    uplevel #0 [list source $::env(ROUTED_TIMING_HOOK)]
  }
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::scan_enable]
}

# SUPPLY
# Every supply pin of every instance must sit on VDD or VSS.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    flow_fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# Macros in name order, which is sub-bank order.
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] $inst
    }
  }
  lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

# SRAM CLOCK GATES
# Every SRAM clock pin must be driven by a clock gate of its own, whose output goes to that pin
# alone; with feed set, the gate's clock input must be on a net too.
proc sram_gate_faults {feed} {
  set faults {}
  set srams 0
  foreach sram [macro_insts] {
    if {[[$sram getMaster] getName] ne $::macro_cell} {
      continue
    }
    incr srams
    set name [$sram getName]
    set net [[$sram findITerm $::macro_clock_pin] getNet]
    if {$net eq "NULL"} {
      lappend faults "$name has no clock net"
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      lappend faults "$name is clocked from [$net getName], not from a gate"
      continue
    }
    set gate [lindex $drivers 0]
    if {![string match $::sram_gate_pattern [[$gate getMaster] getName]]} {
      lappend faults "$name is clocked by [$gate getName] ([[$gate getMaster] getName]), not by a clock gate"
    } elseif {$loads != 1} {
      lappend faults "[$gate getName] drives $loads pins, not $name alone"
    } elseif {$feed && [[$gate findITerm $::sram_gate_clock_pin] getNet] eq "NULL"} {
      lappend faults "[$gate getName] of $name has no clock"
    }
  }
  if {!$srams} {
    lappend faults "no $::macro_cell found"
  }
  return $faults
}

# Gates in SRAM order, before the tree is built.
proc sram_clock_gates {} {
  set faults [sram_gate_faults 0]
  if {[llength $faults]} {
    flow_fail "SRAM clock gates: [join $faults {; }]"
  }
  set gates {}
  foreach sram [macro_insts] {
    if {[[$sram getMaster] getName] eq $::macro_cell} {
      lappend gates [[[[$sram findITerm $::macro_clock_pin] getNet] getFirstOutput] getInst]
    }
  }
  return $gates
}

proc check_sram_gates {} {
  set faults [sram_gate_faults 1]
  if {[llength $faults]} {
    flow_fail "SRAM clock gates: [join $faults {; }]"
  }
  puts "FLOW sram_gates_checked [llength [sram_clock_gates]]"
}

proc sram_of_gate {gate} {
  foreach iterm [[[$gate findITerm $::sram_gate_output_pin] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Nets of the ungated tree: the port net and every net behind its buffers.
proc clock_tree_nets {port} {
  set tree_nets {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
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
  return $tree_nets
}

# MACROS
# Inside the core, in an allowed orientation, on the placement grid, fixed and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getOrient] ni $::allowed_orientations} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    set grid [[[lindex [$block getRows] 0] getSite] getWidth]
    if {($x0 - [$core xMin]) % $grid} {
      lappend faults "$name is off the site grid at x [expr {$x0 / double($dbu)}]"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    flow_fail "illegal macros: [join $faults {; }]"
  }
}

# FIGURES
# Cells leave out taps and fill. Utilization counts cells, taps and macros over the core, as
# the floorplan target does.
proc placement_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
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
  dict create cells $cells slvt_pct [expr {100.0 * $slvt / $cells}] cell_area $cell_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}

proc print_placement_figures {figures} {
  puts [format "FLOW cells %d" [dict get $figures cells]]
  puts [format "FLOW slvt_pct %.1f" [dict get $figures slvt_pct]]
  puts [format "FLOW cell_area_um2 %.1f" [dict get $figures cell_area]]
  puts [format "FLOW utilization_pct %.1f" [dict get $figures utilization]]
}

# Setup at the slow corner and hold at the fast one, first with the scan enable free as the
# flow times it, then in functional mode.
proc print_timing_figures {} {
  puts [format "FLOW setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
  puts [format "FLOW setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
  puts [format "FLOW hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
  puts [format "FLOW hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
  set_case_analysis 0 [get_ports $::scan_enable]
  puts [format "FLOW func_setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
  puts [format "FLOW func_setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
  puts [format "FLOW func_hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
  unset_case_analysis [get_ports $::scan_enable]
}

proc check_budgets {figures} {
  set over {}
  if {[dict get $figures cells] > $::cell_budget} {
    lappend over "[dict get $figures cells] cells against a budget of $::cell_budget"
  }
  if {[dict get $figures slvt_pct] > $::slvt_limit} {
    lappend over [format "%.1f%% SLVT cells against a limit of %.1f%%" [dict get $figures slvt_pct] $::slvt_limit]
  }
  if {[llength $over]} {
    flow_fail "over budget: [join $over {; }]"
  }
}

# IR DROP ESTIMATE
# A flat activity in the logic and each macro at its stated power, fed at the supply pins.
proc estimate_ir_drop {} {
  set_power_activity -global -activity $::power_activity
  foreach macro [macro_insts] {
    set power $::macro_power
    if {![string is double -strict $power]} {
      set power [dict get $::macro_power [[$macro getMaster] getName]]
    }
    set_pdnsim_inst_power -inst [$macro getName] -power $power -corner slow
  }
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -fed_at_ports
  }
}

# HOLD-FREE NETS
# The nets into the macro pins named in hold_free_pins take no buffer, so hold delay lands on
# the branches before their last gate.
proc protect_hold_free_nets {} {
  foreach macro [macro_insts] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      foreach pattern $::hold_free_pins {
        if {$net ne "NULL" && [string match $pattern [[$iterm getMTerm] getName]]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

# HOLD REPAIR
# Hold is repaired to the level's margin with the delay cells, which every other repair is
# barred from. HOLD_REPAIR_OPTIONS carries the layout tool's own options for it.
proc repair_hold {} {
  protect_hold_free_nets
  unset_dont_use $::hold_delay_cells
  set options {}
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    set options $::env(HOLD_REPAIR_OPTIONS)
  }
  repair_timing -hold -hold_margin $::hold_margin {*}$options
  set_dont_use $::hold_delay_cells
}

# CLOCK ARRIVAL
# The rising clock arrival at a pin, midway between early and late, or "" where the clock
# does not reach it.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($::clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Nets of the scan enable's buffer tree, for the timer.
proc scan_enable_tree_nets {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $::scan_enable] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Rising transition at a pin, in ps.
proc pin_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 3 $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {max($early, $late)}
}

# DEAD LOGIC
# Removes a net that drives nothing, and its driver when that is a tie, buffer or inverter,
# then goes on up the driver's inputs.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq {} || ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead $input
  }
}

# SPARE CELLS
# Spare groups by their instance names (spare_gNN_KIND_N and spare_gNN_tie), as a dict from
# group number to a dict of kind to instances. The masters each kind must have.
set spare_masters {
  nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x2_ASAP7_75t_L mux2 AO22x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L
  delay HB4xp67_ASAP7_75t_L flop DFFHQNx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L
}
set spare_group_size {nand2 2 nor2 2 aoi22 1 oai21 1 xor2 1 mux2 1 inv 2 buf2 1 buf4 1 delay 1 flop 2 tie 1}

proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_g([0-9]+)_([a-z0-9]+?)(_[0-9]+)?$} $name -> group kind index]} {
      continue
    }
    if {![dict exists $::spare_masters $kind]} {
      flow_fail "spare $name is of no known kind"
    }
    if {[[$inst getMaster] getName] ne [dict get $::spare_masters $kind]} {
      flow_fail "spare $name is a [[$inst getMaster] getName], not a [dict get $::spare_masters $kind]"
    }
    dict lappend groups [scan $group %d] $kind $inst
  }
  set found {}
  dict for {group pairs} $groups {
    set kinds {}
    foreach {kind inst} $pairs {
      dict lappend kinds $kind $inst
    }
    dict set found $group $kinds
  }
  return $found
}

# A spare is free while every input is on its group's tie net and its output is open.
proc spare_is_free {inst} {
  regexp {^spare_g[0-9]+} [$inst getName] prefix
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $pin eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${prefix}_low"} {
      return 0
    }
  }
  return 1
}

# A group is complete when it holds its full set of kinds, each spare free.
proc spare_group_complete {kinds} {
  dict for {kind count} $::spare_group_size {
    if {![dict exists $kinds $kind] || [llength [dict get $kinds $kind]] != $count} {
      return 0
    }
    if {$kind eq "tie"} {
      continue
    }
    foreach inst [dict get $kinds $kind] {
      if {![spare_is_free $inst]} {
        return 0
      }
    }
  }
  return 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Center of a group's cells, in database units.
proc spare_group_center {kinds} {
  set x 0
  set y 0
  set count 0
  dict for {kind insts} $kinds {
    foreach inst $insts {
      lassign [inst_center $inst] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
