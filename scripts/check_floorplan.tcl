# TARGETS
# The floorplan and scan targets of each hardened level, from the specification. Before the
# clock tree a placement stands up to 5 points under its final utilization.
set targets {
  jfu_bank {utilization 54.0 tolerance 5.0 chains 4 top_layer M5 supply_layer M5 pin_edge bottom}
}
set legal_orientations {R0 MY MX R180}

set level $::env(CHECK_LEVEL)
set target [dict get $targets $level]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

# SETTINGS
source $::env(CHECK_SETTINGS)
if {$utilization_target != [dict get $target utilization]} {
  fault "settings aim at $utilization_target% utilization, not [dict get $target utilization]%"
}
if {$scan_chains != [dict get $target chains]} {
  fault "settings ask for $scan_chains scan chains, not [dict get $target chains]"
}
foreach orientation $allowed_orientations {
  if {$orientation ni $legal_orientations} {
    fault "settings allow macro orientation $orientation"
  }
}
if {$supply_pin_layer ne [dict get $target supply_layer]} {
  fault "supply pins on $supply_pin_layer, not [dict get $target supply_layer]"
}
if {$pin_edge ne [dict get $target pin_edge]} {
  fault "pins on the $pin_edge edge, not [dict get $target pin_edge]"
}

# LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
foreach layer $signal_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fault "settings route signals on $layer, above [dict get $target top_layer]"
  }
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set goal [dict get $target utilization]
set tolerance [dict get $target tolerance]
puts [format "utilization %.1f%% (target %.1f%% within %.1f)" $utilization $goal $tolerance]
if {abs($utilization - $goal) > $tolerance} {
  fault [format "utilization %.1f%% is more than %.1f from %.1f%%" $utilization $tolerance $goal]
}

# MACROS AND KEEP-OUTS
# No standard cell may stand in the halo around a macro.
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
if {![llength $macros]} {
  fault "no macro"
}
foreach macro $macros {
  set name [$macro getName]
  if {[$macro getOrient] ni $allowed_orientations} {
    fault "$name is turned [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set inside 0
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
      incr inside
      set example [$cell getName]
    }
  }
  if {$inside} {
    fault "$inside cells in the keep-out of $name, such as $example"
  }
}
puts "macros [llength $macros], orientations [lsort -unique [lmap m $macros {$m getOrient}]]"

# PINS
# Signal pins on the named edge within its span and on layers up to the top layer.
lassign $pin_span west east
set die [$block getDieArea]
set span0 [expr {[$die xMin] + $west * [$die dx]}]
set span1 [expr {[$die xMin] + $east * [$die dx]}]
set off_edge {}
set off_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$type in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $target supply_layer]} {
          fault "supply pin $name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fault "pin $name on [$layer getName]"
      }
      set on_edge [switch $pin_edge {
        bottom {expr {[$box yMin] == [$die yMin]}}
        top {expr {[$box yMax] == [$die yMax]}}
        left {expr {[$box xMin] == [$die xMin]}}
        right {expr {[$box xMax] == [$die xMax]}}
      }]
      if {!$on_edge} {
        lappend off_edge $name
      }
      if {$pin_edge in {bottom top} && ([$box xMin] < $span0 || [$box xMax] > $span1)} {
        lappend off_span $name
      }
    }
  }
}
if {[llength $off_edge]} {
  fault "[llength $off_edge] pins are not on the $pin_edge edge, such as [lrange $off_edge 0 2]"
}
if {[llength $off_span]} {
  fault [format "%d pins lie outside %.2f to %.2f um, such as %s" [llength $off_span] [um $span0] [um $span1] [lrange $off_span 0 2]]
}

# WIRES
# Nothing is drawn above the top layer, supply straps included.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# SPARE CELLS
# Spare groups are placed after the first stitch and stay where they were put.
set spare_name {^spare_g\d+_}
set spare_flop {^spare_g\d+_flop_}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc in_row {inst} {
  set box [$inst getBBox]
  if {![dict exists $::row_spans [$box yMin]]} {
    return 0
  }
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      return 1
    }
  }
  return 0
}
set spares 0
foreach cell $cells {
  if {![regexp $spare_name [$cell getName]]} {
    continue
  }
  incr spares
  if {[$cell getPlacementStatus] ni {FIRM LOCKED}} {
    fault "spare [$cell getName] is [$cell getPlacementStatus], not fixed"
  }
  if {![in_row $cell]} {
    fault "spare [$cell getName] stands in no row"
  }
}
puts "spare cells $spares"

# SCAN CHAINS
# Follow each chain from its scan input through SI and QN to its scan output. Repair may
# have put buffers or inverters into the links, so the walk passes through those.
proc reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}

# Spare flops are plain flops outside the chains, so both scan rules leave them out by name.
set flops {}
set spare_flops 0
foreach cell $cells {
  if {[regexp $spare_flop [$cell getName]]} {
    incr spare_flops
  } elseif {[$cell findITerm SI] ne "NULL"} {
    dict set flops [$cell getName] 0
  } elseif {[[$cell getMaster] isSequential] && [$cell findITerm SE] eq "NULL"} {
    fault "[$cell getName] is a flop without scan"
  }
}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set in [$block findBTerm "$scan_in_port\[$chain\]"]
  set out "$scan_out_port\[$chain\]"
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    fault "chain $chain has no connected scan input"
    continue
  }
  set net [$in getNet]
  set length 0
  set ports {}
  while {1} {
    lassign [reach $net] next ports
    if {[llength $next] > 1} {
      fault "chain $chain forks after [$net getName]"
      break
    }
    if {![llength $next]} {
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $flops [$flop getName]]} {
      fault "chain $chain passes [$flop getName], which is no scan flop of the level"
      break
    }
    if {[dict get $flops [$flop getName]]} {
      fault "chain $chain meets [$flop getName] twice"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$out ni $ports} {
    fault "chain $chain does not end at $out"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
  fault "$unchained scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chain lengths [join $lengths /] are unbalanced"
}
puts "chains [join $lengths /] over [dict size $flops] scan flops, $spare_flops spare flops left out"

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
