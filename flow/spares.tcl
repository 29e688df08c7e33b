# SPARE GROUP MIX
# One group of each kind per place, in the proportions of the functions that synthesis uses
# at both levels (doc/specification.rst, section Spare cells). AO22 with a group inverter on
# one pair serves as the 2:1 mux, since the library has no mux cell.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x2_ASAP7_75t_L  1
  mux2  AO22x1_ASAP7_75t_L  1
  inv   INVx1_ASAP7_75t_L   2
  buf2  BUFx2_ASAP7_75t_L   1
  buf4  BUFx4_ASAP7_75t_L   1
  delay HB4xp67_ASAP7_75t_L 1
  flop  DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_pin L

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# POOL SIZE
# The pool is spare_share percent of the standard-cell area placed so far, in whole groups.
set group_masters [list [$db findMaster $spare_tie_cell]]
foreach {function master count} $spare_mix {
  for {set k 0} {$k < $count} {incr k} {
    lappend group_masters [$db findMaster $master]
  }
}
set group_width 0
set group_area 0.0
foreach master $group_masters {
  incr group_width [$master getWidth]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set group_count [expr {max(1, round($spare_share / 100.0 * $cell_area / $group_area))}]

# GROUP CENTERS
# Centers are picked among the level's flops, each next one the flop farthest from those
# picked, and then moved to the middle of the flops that they serve. That bounds the
# distance from any flop to its nearest group, which an ECO's new wires must cover.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y]
  }
}
if {![llength $flops]} {
  flow_fail "spare cells: the level has no flops to place groups by"
}

proc nearest_center {point centers} {
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach center $centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

set sum_x 0
set sum_y 0
foreach flop $flops {
  set sum_x [expr {$sum_x + [lindex $flop 0]}]
  set sum_y [expr {$sum_y + [lindex $flop 1]}]
}
set centers [list [lindex [lsort -real -index 1 [lmap flop $flops {
  list $flop [expr {abs([lindex $flop 0] - $sum_x / [llength $flops]) + abs([lindex $flop 1] - $sum_y / [llength $flops])}]
}]] 0 0]]
set distances [lmap flop $flops {lindex [nearest_center $flop $centers] 1}]
while {[llength $centers] < $group_count} {
  set farthest 0
  set index 0
  foreach distance $distances {
    if {$distance > [lindex $distances $farthest]} {
      set farthest $index
    }
    incr index
  }
  set new [lindex $flops $farthest]
  lappend centers $new
  set index 0
  foreach flop $flops distance $distances {
    set to_new [expr {abs([lindex $flop 0] - [lindex $new 0]) + abs([lindex $flop 1] - [lindex $new 1])}]
    if {$to_new < $distance} {
      lset distances $index $to_new
    }
    incr index
  }
}
for {set round 0} {$round < 4} {incr round} {
  set boxes [lrepeat [llength $centers] {}]
  foreach flop $flops {
    set index [lindex [nearest_center $flop $centers] 0]
    set box [lindex $boxes $index]
    lassign $flop x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    lset boxes $index $box
  }
  set index 0
  foreach box $boxes {
    if {[llength $box]} {
      lassign $box x0 y0 x1 y1
      lset centers $index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    incr index
  }
}

# FREE ROW SPANS
# Groups go on the site grid of the rows, clear of fixed cells (taps, macros) and of each
# other. The placed logic is left where it is and legalized around the groups later.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set inst_box [$inst getBBox]
    lappend fixed_boxes [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }
}
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set busy {}
  foreach fixed $fixed_boxes {
    lassign $fixed fixed_x0 fixed_y0 fixed_x1 fixed_y1
    if {$fixed_y1 <= $row_y || $fixed_y0 >= [$box yMax] || $fixed_x1 <= [$box xMin] || $fixed_x0 >= [$box xMax]} {
      continue
    }
    lappend busy [list $fixed_x0 $fixed_x1]
  }
  lappend spans [list $row $row_y [[$row getSite] getWidth] [$box xMin] [$box xMax] [lsort -integer -index 0 $busy]]
}

proc free_intervals {span} {
  lassign $span row row_y site_width x_min x_max busy
  set free {}
  set start $x_min
  foreach interval $busy {
    lassign $interval busy_min busy_max
    if {$busy_min > $start} {
      lappend free [list $start $busy_min]
    }
    set start [expr {max($start, $busy_max)}]
  }
  if {$x_max > $start} {
    lappend free [list $start $x_max]
  }
  return $free
}

# GROUPS
# Spare flops hang on the clock net, so that the tree takes them as sinks and an ECO finds
# them clocked.
set clock_net [[$block findBTerm $clock_port] getNet]
set tie_pins 0
set group 0
foreach center $centers {
  lassign $center target_x target_y
  set best {}
  set best_cost inf
  set span_index 0
  foreach span $spans {
    lassign $span row row_y site_width x_min
    foreach interval [free_intervals $span] {
      lassign $interval free_min free_max
      set first [expr {$x_min + (($free_min - $x_min + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$x_min + (($free_max - $group_width - $x_min) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set x [expr {$x_min + round(double($target_x - $group_width / 2 - $x_min) / $site_width) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set cost [expr {abs($x + $group_width / 2 - $target_x) + abs($row_y - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $span_index $x]
      }
    }
    incr span_index
  }
  if {![llength $best]} {
    flow_fail "spare cells: no free row span of [expr {double($group_width) / $dbu}] um for group $group"
  }
  lassign $best span_index x
  set span [lindex $spans $span_index]
  lassign $span row row_y
  lset spans $span_index 5 [lsort -integer -index 0 [concat [lindex $span 5] [list [list $x [expr {$x + $group_width}]]]]]

  set name [format spare_g%02d $group]
  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${name}_tie]
  [$tie findITerm $spare_tie_pin] connect $low
  set cells [list $tie]
  foreach {function master count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${function}_$k]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$function eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
          incr tie_pins
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr group
}
global_connect

puts [format "FLOW spares: %d groups of %d cells, %.1f um2 (%.2f%% of %.1f um2 of cells), %d inputs tied" \
  $group_count [llength $group_masters] [expr {$group_count * $group_area}] \
  [expr {100.0 * $group_count * $group_area / $cell_area}] $cell_area $tie_pins]
