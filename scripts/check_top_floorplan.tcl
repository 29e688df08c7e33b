# TARGETS
# The floorplan and scan targets of the top, from the specification.
set aspect_range {1.35 1.65}                   ;# die width over height, about 3:2
set channel_limit 12.0                         ;# um between the two partitions of a row
set top_layer M7
set supply_layer M9
set chains 8
set bank_chains_per_chain 2
set legal_orientations {R0 MY MX R180}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

# SETTINGS
source $::env(CHECK_SETTINGS)
if {$scan_chains != $chains} {
  fault "settings ask for $scan_chains scan chains, not $chains"
}
if {$channel_width > $channel_limit} {
  fault "settings ask for a channel of $channel_width um, over $channel_limit um"
}
foreach orientation [concat $allowed_orientations $sram_orientation [lmap {name column row turn} $bank_places {set turn}]] {
  if {$orientation ni $legal_orientations} {
    fault "settings allow macro orientation $orientation"
  }
}
if {$supply_pin_layer ne $supply_layer} {
  fault "supply pins on $supply_pin_layer, not $supply_layer"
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
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [concat $signal_layers $clock_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    fault "settings route signals on $layer, above $top_layer"
  }
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
puts [format "die %.3f x %.3f um, aspect %.3f" $width $height $aspect]
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
  fault [format "the die is %.2f times as wide as it is tall, outside %.2f to %.2f" $aspect $low $high]
}

# MACROS AND KEEP-OUTS
set banks {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_cell} {
    dict set banks [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
foreach {name column row orientation} $bank_places {
  if {![dict exists $banks $name]} {
    fault "no partition $name"
    continue
  }
  set inst [dict get $banks $name]
  if {[$inst getOrient] ne $orientation} {
    fault "$name is turned [$inst getOrient], not $orientation"
  }
}
if {[dict size $banks] != [llength $bank_places] / 4} {
  fault "[dict size $banks] partitions, [expr {[llength $bank_places] / 4}] expected"
}
if {[llength $srams] != 2} {
  fault "[llength $srams] FIFO SRAMs, two expected"
}
lassign $macro_halo halo_x halo_y
foreach macro [concat [dict values $banks] $srams] {
  set name [$macro getName]
  if {[$macro getOrient] ni $legal_orientations} {
    fault "$name is turned [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed"
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr inside
      set example [$cell getName]
    }
  }
  if {$inside} {
    fault "$inside cells in the keep-out of $name, such as $example"
  }
}

# CHANNELS
# The gap between the two partitions of a row must be plain: no rows and no cells.
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![dict exists $banks $west] || ![dict exists $banks $east]} {
    continue
  }
  set west_box [[dict get $banks $west] getBBox]
  set east_box [[dict get $banks $east] getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  set gap [um [expr {$x1 - $x0}]]
  puts [format "channel %s to %s %.3f um" $west $east $gap]
  if {$gap > $channel_limit} {
    fault [format "the channel between %s and %s is %.3f um, over %.1f um" $west $east $gap $channel_limit]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fault "row [$row getName] lies in the channel between $west and $east"
      break
    }
  }
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fault "[$cell getName] stands in the channel between $west and $east"
      break
    }
  }
}

# PARTITION PORTS
# Every partition pin lies on the edge that faces the band, in the half nearest the channel.
set band_bottom [expr {round(($core_margin + $bank_height) * $dbu)}]
set band_top [expr {round(($core_margin + $bank_height + $band_height) * $dbu)}]
set channel_west [[[dict get $banks u_bank2] getBBox] xMax]
set channel_east [[[dict get $banks u_bank3] getBBox] xMin]
foreach {name column row orientation} $bank_places {
  if {![dict exists $banks $name]} {
    continue
  }
  set inst [dict get $banks $name]
  set outline [$inst getBBox]
  set edge [expr {$row eq "south" ? [$outline yMax] : [$outline yMin]}]
  set far 0
  set off_edge {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] != $edge && [$box yMin] != $edge} {
      lappend off_edge [[$iterm getMTerm] getName]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set far [expr {max($far, min(abs($x - $channel_west), abs($x - $channel_east)))}]
  }
  set port_reach [expr {[um [$outline getDX]] / 2}]
  puts [format "%s ports within %.1f um of the channel" $name [um $far]]
  if {[llength $off_edge]} {
    fault "[llength $off_edge] pins of $name are not on the band edge, such as [lrange $off_edge 0 2]"
  }
  if {[um $far] > $port_reach} {
    fault [format "a port of %s lies %.1f um from the channel, over %.1f um" $name [um $far] $port_reach]
  }
}

# SPARE CELLS
# The top's spare groups stand fixed in the band rows, since the channels hold no rows.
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
set core [$block getCoreArea]
set spares 0
foreach cell $cells {
  if {![regexp $spare_name [$cell getName]]} {
    continue
  }
  incr spares
  set box [$cell getBBox]
  if {[$cell getPlacementStatus] ni {FIRM LOCKED}} {
    fault "spare [$cell getName] is [$cell getPlacementStatus], not fixed"
  }
  if {![in_row $cell]} {
    fault "spare [$cell getName] stands in no row"
  }
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    fault [format "spare %s at y %.3f um stands outside the band" [$cell getName] [um [$box yMin]]]
  } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    fault "spare [$cell getName] stands outside the core"
  }
}
puts "spare cells $spares"

# PINS
# Keys enter on the west edge and words leave on the east edge, both within the band; clock,
# reset and scan pins sit on the south edge within the southern channel.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          fault "supply pin $name on $layer"
        }
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "pin $name on $layer, above $top_layer"
      }
      set side none
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      }
      set want [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
      if {$side ne $want} {
        fault "pin $name is on the $side side, not the $want side"
      } elseif {$want eq "south" && ([$box xMin] < $channel_west || [$box xMax] > $channel_east)} {
        fault [format "pin %s at x %.2f um is outside the southern channel" $name [um [$box xMin]]]
      } elseif {$want ne "south" && ([$box yMin] < $band_bottom || [$box yMax] > $band_top)} {
        fault [format "pin %s at y %.2f um is outside the band" $name [um [$box yMin]]]
      }
    }
  }
}

# WIRES
# Signal and clock wires stop at the top layer, which the DEF shows in its NETS section. M8
# and M9 carry the supply alone, and the supply mesh must be there.
set channel [open $::env(CHECK_DEF)]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high_layers [lmap layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level <= $top_level || $level > $supply_level} continue
  $layer getName
}]
set routed 0
if {$start >= 0} {
  set nets_text [string range $text $start $end]
  set routed [regexp -all {\+ ROUTED } $nets_text]
  foreach layer $high_layers {
    set count [regexp -all "(ROUTED|NEW) $layer " $nets_text]
    if {$count} {
      fault "$count signal wire segments on $layer, above $top_layer"
    }
  }
}
puts "$routed routed signal nets"
unset text
set mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {$supply} {
        dict set mesh [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has a special wire on [$layer getName]"
      }
    }
  }
}
foreach layer $high_layers {
  if {![dict exists $mesh $layer]} {
    fault "no supply mesh on $layer"
  }
}

# SCAN CHAINS
# Follow each top chain from its scan input through SI and QN, and through the partition
# chains from scan_in to scan_out of the same index, to its scan output. Repair may have put
# buffers or inverters into the links.
proc next_stops {net} {
  set stops {}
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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq $::bank_cell && [regexp "^$::scan_in_port\\\[(\\d+)\\\]\$" $pin -> index]} {
        lappend stops [list bank $inst $index]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  list $stops $ports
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
set bank_used {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in [$block findBTerm "$scan_in_port\[$chain\]"]
  set out "$scan_out_port\[$chain\]"
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    fault "chain $chain has no connected scan input"
    continue
  }
  set net [$in getNet]
  set length 0
  set passed 0
  while {1} {
    lassign [next_stops $net] stops ports
    if {[llength $stops] > 1} {
      fault "chain $chain forks after [$net getName]"
      break
    }
    if {![llength $stops]} {
      break
    }
    lassign [lindex $stops 0] kind inst index
    if {$kind eq "bank"} {
      set key "[$inst getName]/$index"
      if {[dict exists $bank_used $key]} {
        fault "chain $chain passes partition chain $key twice"
        break
      }
      dict set bank_used $key $chain
      incr passed
      set net [[$inst findITerm "$scan_out_port\[$index\]"] getNet]
    } else {
      if {![dict exists $flops [$inst getName]]} {
        fault "chain $chain passes [$inst getName], which is no scan flop of the top"
        break
      }
      if {[dict get $flops [$inst getName]]} {
        fault "chain $chain meets [$inst getName] twice"
        break
      }
      dict set flops [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$out ni $ports} {
    fault "chain $chain does not end at $out"
  }
  if {$passed != $bank_chains_per_chain} {
    fault "chain $chain passes $passed partition chains, not $bank_chains_per_chain"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
  fault "$unchained scan flops are in no chain"
}
if {[dict size $bank_used] != $chains * $bank_chains_per_chain} {
  fault "the chains pass [dict size $bank_used] partition chains, [expr {$chains * $bank_chains_per_chain}] expected"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "top chain lengths [join $lengths /] are unbalanced"
}
puts "chains [join $lengths /] top flops over [dict size $flops], [dict size $bank_used] partition chains passed,\
  $spare_flops spare flops left out"

if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAILED: [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
