source flow/lib.tcl
source flow/jfu_bank/settings.tcl
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc finish {} {
  if {[llength $::faults]} {
    puts "CLOCK LEVELS CHECK FAILED: [llength $::faults] faults"
    exit 1
  }
  puts "CLOCK LEVELS CHECK PASSED"
  exit 0
}

# INPUTS
set inputs [dict create top_netlist $::env(CLOCK_TOP_NETLIST) bank_netlist $::env(CLOCK_BANK_NETLIST) \
  top_spef_slow $::env(CLOCK_TOP_SPEF_slow) bank_spef_slow $::env(CLOCK_BANK_SPEF_slow) \
  top_spef_fast $::env(CLOCK_TOP_SPEF_fast) bank_spef_fast $::env(CLOCK_BANK_SPEF_fast)]
dict for {name path} $inputs {
  if {![file isfile $path]} {
    fault "no $name: $path"
  } else {
    puts "CLOCK input $path"
  }
}
if {[llength $faults]} {
  finish
}

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

# DESIGN
read_verilog [dict get $inputs bank_netlist]
read_verilog [dict get $inputs top_netlist]
link_design -hier jfu_top
set banks [lsort [lmap inst [get_cells -filter "is_hierarchical == 1 && ref_name =~ jfu_bank*" *] {get_full_name $inst}]]
if {[llength $banks] != 4} {
  fault "[llength $banks] partitions linked, four expected"
  finish
}
set ::clock_tree_built 1
read_sdc sdc/jfu_top.func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [dict get $inputs top_spef_$corner]
  foreach bank $banks {
    read_spef -corner $corner -path $bank [dict get $inputs bank_spef_$corner]
  }
}

# SINKS
# Rising-edge registers of each level, found by the instance path. Macros are left to the
# level's own clock report.
set levels [concat top $banks]
foreach level $levels {
  dict set sinks $level {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set level top
  regexp {^(u_bank\d)/} [get_full_name $pin] -> level
  dict lappend sinks $level $pin
}

# A register on the clock net of its own level means that level has no tree.
foreach level $levels {
  set net [expr {$level eq "top" ? [get_nets $clock_port] : [get_nets $level/$clock_port]}]
  set on_net {}
  foreach pin [get_pins -of_objects $net] {
    dict set on_net [get_full_name $pin] 1
  }
  set direct 0
  foreach pin [dict get $sinks $level] {
    incr direct [dict exists $on_net [get_full_name $pin]]
  }
  puts "CLOCK $level registers [llength [dict get $sinks $level]]"
  if {![llength [dict get $sinks $level]]} {
    fault "$level has no registers"
  } elseif {$direct} {
    fault "no clock tree in $level: its $clock_port net drives $direct registers directly"
  }
}
if {[llength $faults]} {
  finish
}

# FIGURES
# Each level's skew, and each partition's mean arrival against the top's, which the port
# budgets take as the common reference.
foreach corner {slow fast} {
  foreach level $levels {
    set times {}
    foreach pin [dict get $sinks $level] {
      set time [clock_arrival $pin $corner]
      if {$time eq ""} {
        fault "[get_full_name $pin] is not clocked at $corner"
        continue
      }
      lappend times $time
    }
    if {![llength $times]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set mean $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s %s insertion_ps %.1f %.1f %.1f skew_ps %.1f" $corner $level $low \
      [dict get $mean $level] $high [expr {$high - $low}]]
    if {$level ne "top"} {
      # The partition's clock enters at the loads of its own clock net, its root buffer.
      set entries {}
      foreach pin [get_pins -of_objects [get_nets $level/$clock_port]] {
        if {[get_property $pin direction] eq "input" && [set time [clock_arrival $pin $corner]] ne ""} {
          lappend entries $time
        }
      }
      set entry [tcl::mathfunc::min {*}$entries]
      append line [format " pin_ps %.1f inside_ps %.1f offset_ps %+.1f" $entry \
        [expr {[dict get $mean $level] - $entry}] [expr {[dict get $mean $level] - [dict get $mean top]}]]
    }
    puts "CLOCK $line"
    if {$high - $low > $clock_skew_limit} {
      fault [format "%s skew %.1f ps at %s is over %.1f ps" $level [expr {$high - $low}] $corner $clock_skew_limit]
    }
    if {$level ne "top" && abs([dict get $mean $level] - [dict get $mean top]) > $clock_skew_limit} {
      fault [format "%s registers are %+.1f ps from the top mean at %s, over %.1f ps" $level \
        [expr {[dict get $mean $level] - [dict get $mean top]}] $corner $clock_skew_limit]
    }
  }
}
finish
