# HOLD CELLS
# Hold repair names each cell it inserts holdN, whatever master it takes. The setup repair of
# the top inserts some while the delay cells are barred, so those are plain buffers, and the
# name is the only mark that every one of them carries.
set hold_name {^hold\d+$}
set spare_name {^spare_g\d+_}                  ;# the spare groups hold a delay cell each, unused
set pass_master {^(BUF|HB|INV)}                ;# single-input cells that a path is traced through
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc stop {} {
  puts "HOLD CLASSES FAILED: [llength $::faults] faults"
  exit 1
}

# LAYOUT
foreach name {HOLD_DEF HOLD_LEFS HOLD_SETTINGS} {
  if {![info exists ::env($name)]} {
    fault "$name is not set"
  }
}
if {[llength $faults]} {
  stop
}
set def $::env(HOLD_DEF)
foreach path [concat $::env(HOLD_LEFS) [list $def $::env(HOLD_SETTINGS)]] {
  if {![file isfile $path]} {
    fault "no file $path"
  }
}
if {[llength $faults]} {
  stop
}
source $::env(HOLD_SETTINGS)
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# INSTANCE KINDS
# Macros split into SRAMs and partitions by master.
proc is_hold {inst} {
  regexp $::hold_name [$inst getName]
}

proc is_pass {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp $::pass_master [$master getName]]}
}

proc is_partition {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] && [$master getName] ne $::macro_cell}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# STARTS OF A PATH
# The cells that launch the value on a net, found back through hold cells, buffers and logic:
# registers, SRAMs, partitions, input ports and ties.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc starts {net} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set found input 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set found [expr {[is_partition $inst] ? "partition" : "sram"}] 1
      continue
    }
    if {[$master isSequential] || [$inst findITerm CLK] ne "NULL"} {
      dict set found flop 1
      continue
    }
    if {[string match TIE* [$master getName]]} {
      dict set found tie 1
      continue
    }
    foreach iterm [$inst getITerms] {
      set next [$iterm getNet]
      if {![$iterm isInputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} {
        continue
      }
      dict set seen [$next getName] 1
      lappend queue $next
    }
  }
  lsort [dict keys $found]
}

# ENDS OF A PATH
# The timing endpoints that a net reaches through hold cells, buffers and logic, each with
# its kind and the number of hold cells in series up to it.
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[is_partition $inst] ? "partition" : "sram"}]
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$pin eq "SE" ? "se" : "enable"}]
  }
  if {[$master isSequential] || [$inst findITerm CLK] ne "NULL"} {
    switch -- $pin {
      SI {return si}
      SE {return se}
      D {return d}
    }
    return register
  }
  return logic
}

proc reach {net} {
  set ends {}
  set seen [dict create [$net getName] 1]
  set queue [list $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list output [$bterm getName] $depth]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [end_kind $iterm]
      if {$kind ne "logic"} {
        lappend ends [list $kind [$inst getName]/[[$iterm getMTerm] getName] $depth]
        continue
      }
      set next_depth [expr {[is_hold $inst] ? $depth + 1 : $depth}]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        lappend queue $next $next_depth
      }
    }
  }
  return $ends
}

# CLASS
# The class of the path that one hold cell serves. A partition pin at either end makes a
# crossing, then a top-level port decides, then the kinds of the ends.
set functional_ends {d enable}
proc path_class {origins kinds} {
  if {"partition" in $origins || "partition" in $kinds} {
    return crossing
  }
  if {"input" in $origins} {
    return input_port
  }
  if {"output" in $kinds} {
    return output_port
  }
  if {$kinds eq "si"} {
    return scan
  }
  if {$kinds eq "sram"} {
    return sram
  }
  set other [lmap kind $kinds {
    if {$kind in $::functional_ends} continue
    set kind
  }]
  if {![llength $other]} {
    return functional
  }
  return mixed
}

# TRACE
# The starts of a hold cell are found back from its input, past any hold cells ahead of it,
# and its ends forward from its output. In a partition the input ports are its crossings.
set holds {}
set others {}
set spare_delays 0
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  } elseif {[regexp $spare_name [$inst getName]]} {
    if {[[$inst getMaster] getName] in $hold_delay_cells} {
      incr spare_delays
    }
  } elseif {[[$inst getMaster] getName] in $hold_delay_cells} {
    dict incr others [regsub {\d+$} [$inst getName] {}]
  }
}
if {![llength $holds]} {
  fault "$level: no cell in $def is named as hold repair names its cells"
  stop
}

set classes {crossing input_port output_port scan sram functional mixed}
foreach class $classes {
  dict set cells $class 0
  dict set area $class 0.0
  dict set endpoints $class {}
}
set paths {}
set masters {}
set depth_most 0
foreach inst $holds {
  set input [single_input $inst]
  set output [single_output $inst]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    fault "[$inst getName] ([[$inst getMaster] getName]) is not connected on both sides"
    continue
  }
  set origins [starts [$input getNet]]
  set ends [reach [$output getNet]]
  if {![llength $ends]} {
    fault "[$inst getName] reaches no endpoint"
    continue
  }
  set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set class [path_class $origins $kinds]
  set size [cell_area $inst]
  dict incr cells $class
  dict set area $class [expr {[dict get $area $class] + $size}]
  foreach end $ends {
    dict set endpoints $class [lindex $end 1] 1
    set depth_most [expr {max($depth_most, [lindex $end 2])}]
  }
  set key [list [join $origins +] [join $kinds +]]
  dict incr paths $key
  dict incr masters [[$inst getMaster] getName]
}
if {[llength $faults]} {
  stop
}

# REPORT
puts "HOLD level=$level def=$def"
set total_area 0.0
foreach class $classes {
  set class_area [dict get $area $class]
  set total_area [expr {$total_area + $class_area}]
  puts [format "HOLD class=%s cells=%d area_um2=%.2f endpoints=%d" $class [dict get $cells $class] \
    $class_area [dict size [dict get $endpoints $class]]]
}
puts [format "HOLD class=all cells=%d area_um2=%.2f most_in_series=%d" [llength $holds] $total_area $depth_most]
foreach key [lsort [dict keys $paths]] {
  lassign $key start ends
  puts [format "HOLD_PATH start=%s ends=%s cells=%d" $start $ends [dict get $paths $key]]
}
foreach master [lsort [dict keys $masters]] {
  set note [expr {$master in $hold_delay_cells ? "" : " (not a hold delay cell)"}]
  puts [format "HOLD_MASTER %s cells=%d%s" $master [dict get $masters $master] $note]
}
# Port buffers and the like that repair resized into delay cells keep their own names.
dict for {prefix count} $others {
  puts [format "HOLD_RESIZED prefix=%s cells=%d" $prefix $count]
}
puts [format "HOLD_SPARE delay_cells=%d (spare groups, not counted above)" $spare_delays]
puts "HOLD CLASSES PASSED"
