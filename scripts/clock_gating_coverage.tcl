# UNITS
# The RTL units of each level. A register takes the first unit named in its path, and one in
# none of them belongs to the level itself.
set units {
  jfu_top  {u_control u_ingress u_hash u_minmax u_dispatch u_packer u_egress}
  jfu_bank {u_subbank}
}
set flop_master {^(SDF|DFF)}
set spare_flop {^spare_g\d+_flop_}             ;# spare flops hang on the tree but serve no unit
set gate_master {^ICG}
set pass_master {^(BUF|INV|CKINV|HB)}         ;# single-input cells of the clock tree
set power_header {instance cell internal_w switching_w leakage_w total_w}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc finish {} {
  if {[llength $::faults]} {
    puts "CLOCK GATING FAILED: [llength $::faults] faults"
    exit 1
  }
  puts "CLOCK GATING PASSED"
  exit 0
}

# INPUTS
foreach name {GATING_DB GATING_POWER} {
  if {![info exists ::env($name)]} {
    fault "$name is not set"
  } elseif {![file isfile $::env($name)]} {
    fault "no file $::env($name)"
  }
}
if {[llength $faults]} {
  finish
}
read_db $::env(GATING_DB)
set block [ord::get_db_block]
set level [$block getName]
if {![dict exists $units $level]} {
  fault "$::env(GATING_DB) holds $level, not a level of the unit"
  finish
}
set settings [interp create]
$settings eval [list source flow/$level/settings.tcl]
set clock_port [$settings eval {set clock_port}]
set macro_cell [$settings eval {set macro_cell}]
interp delete $settings

# POWER TABLE
set file [open $::env(GATING_POWER)]
set header [split [gets $file] \t]
if {$header ne $power_header} {
  fault "$::env(GATING_POWER) starts with '[join $header]', not '$power_header'"
  finish
}
set power {}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fault "$::env(GATING_POWER) line $line_number is not a row of the table"
    continue
  }
  dict set power [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {[llength $faults]} {
  finish
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc unit_of {name} {
  foreach part [lrange [split $name .] 0 end-1] {
    set part [regsub {\[\d+\]$} $part {}]
    if {$part in [dict get $::units $::level]} {
      return $part
    }
  }
  return $::level
}

# Power of one instance (W): internal, switching, leakage and total. The table must be of the
# same layout, so a row that is missing or names another master is a fault.
set missing {}
proc power_of {inst} {
  set name [plain_name $inst]
  if {![dict exists $::power $name]} {
    lappend ::missing $name
    return {0 0 0 0}
  }
  lassign [dict get $::power $name] cell internal switching leakage total
  if {$cell ne [[$inst getMaster] getName]} {
    lappend ::missing "$name ($cell in the table)"
  }
  list $internal $switching $leakage $total
}

# CLOCK NETWORK
# From the clock port through buffers, inverters and clock gates to every sink. Each call
# returns the units below the net, so that a tree cell can be charged to the one unit it
# serves, or to none.
set seen_nets {}
set sinks {}                                   ;# flop name -> gated
set spare_sinks {}                             ;# spare flop name -> gated
set macro_sinks {}                             ;# macro name -> gated
set partition_sinks {}
set gate_cells {}
set tree_cells {}                              ;# instance -> units below

proc walk {net gated} {
  if {[dict exists $::seen_nets [$net getName]]} {
    fault "the clock net [$net getName] is reached twice"
    return {}
  }
  dict set ::seen_nets [$net getName] 1
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$iterm getMTerm] getName]
    set name [plain_name $inst]
    if {[$master isBlock]} {
      if {$master_name eq $::macro_cell} {
        dict set ::macro_sinks $name $gated
        dict set below [unit_of $name] 1
      } else {
        lappend ::partition_sinks $name
      }
    } elseif {[regexp $::flop_master $master_name]} {
      if {$pin ne "CLK"} {
        fault "the clock reaches $name/$pin"
        continue
      }
      if {[regexp $::spare_flop $name]} {
        dict set ::spare_sinks $name $gated
        continue
      }
      dict set ::sinks $name $gated
      dict set below [unit_of $name] 1
    } elseif {[regexp $::gate_master $master_name]} {
      if {$pin ne "CLK"} {
        fault "the clock reaches $name/$pin"
        continue
      }
      lappend ::gate_cells $inst
      set units [walk [[$inst findITerm GCLK] getNet] 1]
      set below [dict merge $below $units]
    } elseif {[regexp $::pass_master $master_name]} {
      set output {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq {}} {
        fault "the clock cell $name drives nothing"
        continue
      }
      set units [walk $output $gated]
      dict set ::tree_cells $inst [dict keys $units]
      set below [dict merge $below $units]
    } else {
      fault "the clock reaches $name/$pin of $master_name"
    }
  }
  return $below
}

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fault "$level has no clock port $clock_port"
  finish
}
walk [$port getNet] 0

# Every flop of the level must be a sink of that network.
set unreached {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp $flop_master [[$inst getMaster] getName]] && ![dict exists $sinks $name] && ![dict exists $spare_sinks $name]} {
    lappend unreached $name
  }
}
if {[llength $unreached]} {
  fault "[llength $unreached] flops are not clocked from $clock_port, such as [lrange $unreached 0 2]"
}
if {![dict size $sinks]} {
  fault "no flop is clocked from $clock_port"
}

# COVERAGE
proc percent {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}

set count {}
dict for {name gated} $sinks {
  foreach key [list all [unit_of $name]] {
    dict incr count $key/flops
    dict incr count $key/gated $gated
  }
}
proc count_of {key} {
  expr {[dict exists $::count $key] ? [dict get $::count $key] : 0}
}
puts [format "COVERAGE %s flops %d gated %d pct %.1f" $level [count_of all/flops] [count_of all/gated] \
  [percent [count_of all/gated] [count_of all/flops]]]
foreach unit [concat [dict get $units $level] $level] {
  if {![count_of $unit/flops]} {
    continue
  }
  puts [format "COVERAGE %s unit %s flops %d gated %d pct %.1f" $level $unit [count_of $unit/flops] \
    [count_of $unit/gated] [percent [count_of $unit/gated] [count_of $unit/flops]]]
}
puts [format "COVERAGE %s spare_flops %d gated %d (left out of the coverage)" $level [dict size $spare_sinks] \
  [llength [lsearch -all [dict values $spare_sinks] 1]]]
set macros_gated [llength [lsearch -all [dict values $macro_sinks] 1]]
puts [format "COVERAGE %s macros %s %d gated %d partitions %d" $level $macro_cell [dict size $macro_sinks] \
  $macros_gated [llength $partition_sinks]]
puts [format "COVERAGE %s clock_gates %d tree_cells %d" $level [llength $gate_cells] [dict size $tree_cells]]

# Every flop with its unit, for GATING_LIST when it is given.
if {[info exists ::env(GATING_LIST)]} {
  set file [open $::env(GATING_LIST) w]
  dict for {name gated} $sinks {
    puts $file [join [list $name [unit_of $name] [expr {$gated ? "gated" : "ungated"}]] \t]
  }
  close $file
}

# POWER
# In mW. A tree cell that serves one unit alone is charged to it, the others to "shared".
set sums {}
proc sum_of {unit group} {
  expr {[dict exists $::sums $unit $group] ? [dict get $::sums $unit $group] : 0.0}
}
proc add {unit group values} {
  lassign $values internal switching leakage total
  dict set ::sums $unit $group [expr {[sum_of $unit $group] + 1000.0 * $total}]
  dict set ::sums $unit $group/internal [expr {[sum_of $unit $group/internal] + 1000.0 * $internal}]
}

dict for {inst below} $tree_cells {
  set values [power_of $inst]
  add all tree $values
  add [expr {[llength $below] == 1 ? [lindex $below 0] : "shared"}] tree $values
}
foreach inst $gate_cells {
  set values [power_of $inst]
  add all gates $values
  add [unit_of [plain_name $inst]] gates $values
}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $sinks $name]} {
    set group [expr {[dict get $sinks $name] ? "gated" : "ungated"}]
    set values [power_of $inst]
    add all $group $values
    add [unit_of $name] $group $values
  } elseif {[dict exists $spare_sinks $name]} {
    add all spares [power_of $inst]
  } elseif {[dict exists $macro_sinks $name]} {
    add all macros [power_of $inst]
  }
}
if {[llength $missing]} {
  fault "[llength $missing] clock cells, flops or macros have no row of their master in $::env(GATING_POWER),\
    such as [lrange $missing 0 2]"
}

puts [format "POWER %s clock_group_mw %.3f tree_mw %.3f gates_mw %.3f flops_gated_mw %.3f flops_ungated_mw %.3f macros_mw %.3f" \
  $level [expr {[sum_of all tree] + [sum_of all gates]}] [sum_of all tree] [sum_of all gates] \
  [sum_of all gated] [sum_of all ungated] [sum_of all macros]]
puts [format "POWER %s internal flops_gated_mw %.3f flops_ungated_mw %.3f" $level \
  [sum_of all gated/internal] [sum_of all ungated/internal]]
puts [format "POWER %s spare_flops_mw %.3f" $level [sum_of all spares]]
foreach unit [concat [dict get $units $level] $level shared] {
  if {![dict exists $sums $unit]} {
    continue
  }
  puts [format "POWER %s unit %s tree_mw %.3f gates_mw %.3f flops_gated_mw %.3f flops_ungated_mw %.3f\
    internal_gated_mw %.3f internal_ungated_mw %.3f" $level $unit [sum_of $unit tree] [sum_of $unit gates] \
    [sum_of $unit gated] [sum_of $unit ungated] [sum_of $unit gated/internal] [sum_of $unit ungated/internal]]
}
finish
