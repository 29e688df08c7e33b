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
set reports $::env(CLOCK_REPORTS)
file mkdir $reports

# LIMITS
# The routed partition meets hold at its ports against its own register mean, with zero hold
# budgets. Its margins at FF bound how far that mean may lie from the top mean (ps, partition
# less top), and the window that they leave the port registers sets the skew limit, since any
# register of the tree could carry a port. SS has about twice the margin, so the FF figures
# serve both corners.
# The window is the top flow's clock_level_window, to which the top tree is built.
set skew_limit 38
set sram_tolerance [expr {$skew_limit / 2.0}]

# The planned SRAM advance of each level, from its own settings.
set top_settings [interp create]
$top_settings eval {source flow/jfu_top/settings.tcl}
set top_advance [$top_settings eval {set macro_clock_advance}]
set offset_window [$top_settings eval {set clock_level_window}]
interp delete $top_settings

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
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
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
# Rising-edge flops of each level, found by the instance path, with the SRAM clock pins kept
# apart. The clock gates are latches, so they are no sinks here: they are nodes of the tree,
# and the flops behind them count as registers.
set levels [concat top $banks]
foreach level $levels {
  dict set sinks $level {}
  dict set srams $level {}
  dict set advance $level [expr {$level eq "top" ? $top_advance : $macro_clock_advance}]
}
set register_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set level top
  regexp {^(u_bank\d)/} [get_full_name $pin] -> level
  if {[get_property $cell ref_name] in $macro_masters} {
    dict lappend srams $level $pin
  } else {
    dict lappend sinks $level $pin
    dict set register_of [get_full_name $cell] $pin
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]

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
  puts "CLOCK $level registers [llength [dict get $sinks $level]] srams [llength [dict get $srams $level]]"
  if {![llength [dict get $sinks $level]]} {
    fault "$level has no registers"
  } elseif {$direct} {
    fault "no clock tree in $level: its $clock_port net drives $direct registers directly"
  }
}
if {[llength $faults]} {
  finish
}

# PORT REGISTERS
# The first register behind each partition input and the last one before each output, taken
# from the timed paths that cross the pin. The clock gate behind req_valid is timed as a
# gating check against its own early clock and is no port register.
foreach bank $banks {
  set roles {}
  foreach pin [get_pins $bank/*] {
    if {[get_full_name $pin] eq "$bank/$clock_port"} {
      continue
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    foreach end [find_timing_paths -path_delay min -through $pin -group_path_count 50 -endpoint_path_count 1] {
      set inner [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]
      set cell [get_full_name [get_cells -of_objects $inner]]
      if {[string match $bank/* $cell] && [dict exists $register_of $cell]} {
        dict set roles [get_full_name [dict get $register_of $cell]] [expr {$input ? "input" : "output"}] 1
      }
    }
  }
  dict set port_roles $bank $roles
  set count {input 0 output 0}
  dict for {name role} $roles {
    foreach direction [dict keys $role] {
      dict incr count $direction
    }
  }
  puts "CLOCK $bank port_registers input [dict get $count input] output [dict get $count output]"
  if {![dict get $count input] || ![dict get $count output]} {
    fault "no port registers found on the inputs or outputs of $bank"
  }
}
if {[llength $faults]} {
  finish
}

# FIGURES
# Each level's skew, each partition's mean against the top mean, and each SRAM against the
# mean of its own level.
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high
}

foreach corner {slow fast} {
  foreach level $levels {
    set times {}
    foreach pin [dict get $sinks $level] {
      set time [clock_arrival $pin $corner]
      if {$time eq ""} {
        fault "[get_full_name $pin] is not clocked at $corner"
        continue
      }
      dict set arrival $corner [get_full_name $pin] $time
      lappend times $time
    }
    if {![llength $times]} {
      continue
    }
    lassign [spread $times] low mean high
    dict set means $corner $level $mean
    set line [format "%s %s insertion_ps %.1f %.1f %.1f skew_ps %.1f" $corner $level $low $mean $high [expr {$high - $low}]]
    if {$level ne "top"} {
      # The partition's clock enters at the loads of its own clock net, its root buffer.
      set entries {}
      foreach pin [get_pins -of_objects [get_nets $level/$clock_port]] {
        if {[get_property $pin direction] eq "input" && [set time [clock_arrival $pin $corner]] ne ""} {
          lappend entries $time
        }
      }
      set entry [tcl::mathfunc::min {*}$entries]
      set top_mean [dict get $means $corner top]
      append line [format " pin_ps %.1f inside_ps %.1f offset_ps %+.1f" $entry [expr {$mean - $entry}] [expr {$mean - $top_mean}]]
    }
    puts "CLOCK $line"
    if {$high - $low > $skew_limit} {
      fault [format "%s register skew %.1f ps at %s is over %.1f ps" $level [expr {$high - $low}] $corner $skew_limit]
    }
    if {$level ne "top"} {
      lassign $offset_window earliest latest
      set offset [expr {$mean - $top_mean}]
      if {$offset < $earliest || $offset > $latest} {
        fault [format "%s registers are %+.1f ps from the top mean at %s, outside %+d to %+d ps" $level $offset \
          $corner $earliest $latest]
      }

      # Port registers against their own mean
      set offsets {input {} output {}}
      dict for {name role} [dict get $port_roles $level] {
        if {[dict exists $arrival $corner $name]} {
          foreach direction [dict keys $role] {
            dict lappend offsets $direction [expr {[dict get $arrival $corner $name] - $mean}]
          }
        }
      }
      set line [format "%s %s port_registers_ps" $corner $level]
      dict for {direction values} $offsets {
        if {[llength $values]} {
          append line [format " %s %+.1f %+.1f" $direction [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
      }
      puts "CLOCK $line"
    }

    # SRAMs
    if {![llength [dict get $srams $level]]} {
      continue
    }
    set planned [expr {0.0 - [dict get $advance $level]}]
    set offsets {}
    foreach pin [dict get $srams $level] {
      set time [clock_arrival $pin $corner]
      if {$time eq ""} {
        fault "[get_full_name $pin] is not clocked at $corner"
        continue
      }
      dict set arrival $corner [get_full_name $pin] $time
      set offset [expr {$time - $mean}]
      lappend offsets $offset
      if {abs($offset - $planned) > $sram_tolerance} {
        fault [format "%s is %+.1f ps from the register mean at %s, planned %+.1f within %.1f ps" \
          [get_full_name $pin] $offset $corner $planned $sram_tolerance]
      }
    }
    if {[llength $offsets]} {
      puts [format "CLOCK %s %s sram_offset_ps %+.1f %+.1f (planned %+.1f within %.1f)" $corner $level \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $planned $sram_tolerance]
    }
  }
}

# SINK LISTS
# Every sink of each level by slow arrival, with its offset from the register mean, and the
# clock gates of the level for reference. A sink that is not clocked has its fault above.
foreach level $levels {
  if {![dict exists $means slow $level] || ![dict exists $means fast $level]} {
    continue
  }
  set rows {}
  set roles [expr {$level eq "top" ? {} : [dict get $port_roles $level]}]
  foreach kind {register sram} pins [list [dict get $sinks $level] [dict get $srams $level]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $arrival slow $name] || ![dict exists $arrival fast $name]} {
        continue
      }
      set role [expr {[dict exists $roles $name] ? [join [dict keys [dict get $roles $name]] +] : "-"}]
      lappend rows [list $name $kind [get_property [get_cells -of_objects $pin] ref_name] $role \
        [dict get $arrival slow $name] [dict get $arrival fast $name]]
    }
  }
  foreach gate $gates {
    set name [get_full_name $gate]
    set gate_level top
    regexp {^(u_bank\d)/} $name -> gate_level
    if {$gate_level ne $level} {
      continue
    }
    set pin [get_pins $name/CLK]
    set slow [clock_arrival $pin slow]
    set fast [clock_arrival $pin fast]
    if {$slow ne "" && $fast ne ""} {
      lappend rows [list [get_full_name $pin] clock_gate [get_property $gate ref_name] - $slow $fast]
    }
  }
  set file [open $reports/sinks_$level.txt w]
  puts $file [format "%-72s %-10s %-20s %-12s %9s %9s %9s %9s" sink kind cell port slow_ps slow_off fast_ps fast_off]
  foreach row [lsort -real -index 4 $rows] {
    lassign $row name kind cell role slow fast
    puts $file [format "%-72s %-10s %-20s %-12s %9.1f %+9.1f %9.1f %+9.1f" $name $kind $cell $role \
      $slow [expr {$slow - [dict get $means slow $level]}] $fast [expr {$fast - [dict get $means fast $level]}]]
  }
  close $file
}
puts "CLOCK sinks listed in $reports"
finish
