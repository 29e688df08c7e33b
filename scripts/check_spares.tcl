# CONVENTION
# Each group spare_gNN holds these members, all of the L flavour, in one row.
set members {
  nand2_0 NAND2x1  nand2_1 NAND2x1  nor2_0 NOR2x1  nor2_1 NOR2x1  aoi22_0 AOI22x1  oai21_0 OAI21x1
  xor2_0 XOR2x2  mux2_0 AO22x1  inv_0 INVx1  inv_1 INVx1  buf2_0 BUFx2  buf4_0 BUFx4  delay_0 HB4xp67
  flop_0 DFFHQNx1  flop_1 DFFHQNx1  tie TIELOx1
}
set flavour _ASAP7_75t_L
set spare_name {^spare_g(\d+)_(.+)$}
set flop_master {^(SDF|DFF)}
set pass_master {^(BUF|INV|CKINV|HB)}         ;# single-input cells of the clock tree
set gate_master {^ICG}
set guarded_messages {ODB-0369 ODB-0370}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc finish {level} {
  if {[llength $::faults]} {
    set shown [lrange $::faults 0 4]
    set more [expr {[llength $::faults] > 5 ? "; and [expr {[llength $::faults] - 5}] more" : ""}]
    puts "SPARES FAIL $level: [llength $::faults] faults: [join $shown {; }]$more"
    exit 1
  }
  puts "SPARES PASS $level"
  exit 0
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Fill and taps stand apart from the standard cells, and macros from both.
proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    return fill
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    return tap
  }
  return cell
}

# INPUTS
set level $::env(SPARES_LEVEL)
set database $::env(SPARES_DB)
if {![file isfile $database]} {
  fault "no database $database"
  finish $level
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  fault "$database holds [$block getName], not $level"
  finish $level
}

# Standard-cell area and every spare of the database, as the reference pass writes them.
proc survey {} {
  set ::cell_area 0.0
  set ::spares {}
  foreach inst [$::block getInsts] {
    if {[kind_of $inst] ne "cell"} {
      continue
    }
    set ::cell_area [expr {$::cell_area + [area_of $inst]}]
    set name [plain_name $inst]
    if {[regexp $::spare_name $name]} {
      dict set ::spares $name $inst
    }
  }
}

# REFERENCE PASS
# The database after global placement is written out as a list, so that the check pass can
# compare the final database with it.
if {[info exists ::env(SPARES_DUMP)]} {
  survey
  set file [open $::env(SPARES_DUMP) w]
  puts $file "area $cell_area"
  dict for {name inst} $spares {
    puts $file [list spare $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $file
  puts "SPARES reference $database: [dict size $spares] spare cells, [format %.2f $cell_area] um2 of standard cells"
  if {![dict size $spares]} {
    fault "$database holds no spare cell"
    finish $level
  }
  exit 0
}

# CHECK PASS
foreach name {SPARES_REFERENCE SPARES_SETTINGS} {
  if {![file isfile $::env($name)]} {
    fault "no file $::env($name)"
  }
}
set logs $::env(SPARES_LOGS)
set stage_logs [list $logs/3_1_global_place.log $logs/4_1_clock_tree.log]
foreach log $stage_logs {
  if {![file isfile $log]} {
    fault "no log $log"
  }
}
if {[llength $faults]} {
  finish $level
}
source $::env(SPARES_SETTINGS)
foreach setting {spare_share spare_spread_limit clock_port} {
  if {![info exists $setting]} {
    fault "$::env(SPARES_SETTINGS) sets no $setting"
  }
}
if {[llength $faults]} {
  finish $level
}

set reference {}
set reference_area 0.0
set file [open $::env(SPARES_REFERENCE)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[llength $line] == 2 && [lindex $line 0] eq "area" && [string is double -strict [lindex $line 1]]} {
    set reference_area [lindex $line 1]
  } elseif {[llength $line] == 6 && [lindex $line 0] eq "spare"} {
    dict set reference [lindex $line 1] [lrange $line 2 end]
  } else {
    fault "$::env(SPARES_REFERENCE) line $line_number is not a spare or the area"
  }
}
close $file
if {![dict size $reference]} {
  fault "the database after global placement holds no spare cell"
}
if {[llength $faults]} {
  finish $level
}
survey
puts "SPARES $level from $database, placement from $::env(SPARES_REFERENCE)"

# STAGE LOGS
# A pin of a dont_touch instance can be neither connected nor disconnected, so these messages
# mean that the tree or the scan steps met a spare they could not change.
foreach log [lsort -unique [concat $stage_logs [glob -nocomplain $logs/*scan*.log]]] {
  set file [open $log]
  set line_number 0
  set hits 0
  while {[gets $file line] >= 0} {
    incr line_number
    foreach message $guarded_messages {
      if {[string first $message $line] >= 0} {
        if {!$hits} {
          fault "[file tail $log] line $line_number: [string range [string trim $line] 0 119]"
        }
        incr hits
      }
    }
  }
  close $file
  if {$hits > 1} {
    fault "[file tail $log] holds [expr {$hits - 1}] more lines with [join $guarded_messages { or }]"
  }
  puts "SPARES log [file tail $log]: $hits lines with [join $guarded_messages { or }]"
}

# CLOCK
# A spare flop must hang on a net that the tree drives: its driver is a tree buffer or clock
# gate, and the way back through such cells reaches the clock port.
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  fault "$level has no connected clock port $clock_port"
  finish $level
}
set clock_root [$clock_bterm getNet]
proc tree_driven {net} {
  if {$net eq "NULL" || $net eq $::clock_root} {
    return 0
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $::clock_root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::gate_master $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp $::pass_master $master]} {
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
    } else {
      return 0
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# GROUPS
set master_of {}
set flop_members {}
foreach {member cell} $members {
  dict set master_of $member $cell$flavour
  if {[string match DFF* $cell]} {
    lappend flop_members $member
  }
}
set groups {}
dict for {name inst} $spares {
  regexp $spare_name $name -> number member
  if {![dict exists $master_of $member]} {
    fault "$name is no member of a spare group"
    continue
  }
  dict set groups spare_g$number $member $inst
}

set complete {}
set spare_area 0.0
foreach group [lsort [dict keys $groups]] {
  set found [dict get $groups $group]
  set before [llength $faults]
  foreach {member cell} $members {
    if {![dict exists $found $member]} {
      fault "$group has no ${group}_$member"
    }
  }
  set rows {}
  set low [$block findNet ${group}_low]
  if {$low eq "NULL"} {
    fault "$group has no tie net ${group}_low"
  } else {
    set drivers [lmap iterm [$low getITerms] {
      if {![$iterm isOutputSignal]} continue
      plain_name [$iterm getInst]
    }]
    if {$drivers ne [list ${group}_tie]} {
      fault "${group}_low is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not ${group}_tie"
    }
    foreach iterm [$low getITerms] {
      set owner [plain_name [$iterm getInst]]
      if {![string match ${group}_* $owner]} {
        fault "${group}_low reaches $owner/[[$iterm getMTerm] getName] outside the group"
      }
    }
  }
  dict for {member inst} $found {
    set name [plain_name $inst]
    set spare_area [expr {$spare_area + [area_of $inst]}]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $master_of $member]} {
      fault "$name is a $master, not a [dict get $master_of $member]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fault "$name is [$inst getPlacementStatus], not fixed"
    }
    dict set rows [lindex [$inst getLocation] 1]/[$inst getOrient] 1
    set is_flop [expr {$member in $flop_members}]
    if {$is_flop && [$inst isDoNotTouch]} {
      fault "$name is a flop and dont_touch"
    } elseif {!$is_flop && ![$inst isDoNotTouch]} {
      fault "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$member eq "tie"} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          fault "$name/$pin drives [$net getName]"
        }
      } elseif {$is_flop && $pin eq "CLK"} {
        if {![tree_driven $net]} {
          fault "$name/CLK is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], which the clock tree does not drive"
        }
      } elseif {$net eq "NULL" || $net ne $low} {
        fault "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${group}_low"
      }
    }
  }
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set width 0
  dict for {member inst} $found {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    incr width [$box dx]
  }
  if {[dict size $rows] > 1} {
    fault "$group stands in [dict size $rows] rows"
  } elseif {$x1 - $x0 != $width} {
    fault [format "%s spans %.3f um for %.3f um of cells, so its cells do not abut" $group \
      [expr {($x1 - $x0) / double($dbu)}] [expr {$width / double($dbu)}]]
  }
  if {[llength $faults] == $before} {
    dict set complete $group [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
}
puts [format "SPARES %s groups %d complete %d cells %d" $level [dict size $groups] [dict size $complete] [dict size $spares]]

# PLACE AND MASTER SINCE GLOBAL PLACEMENT
set moved 0
dict for {name entry} $reference {
  lassign $entry master x y orient
  if {![dict exists $spares $name]} {
    fault "$name of the global placement is gone"
    continue
  }
  set inst [dict get $spares $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $entry} {
    fault "$name was $master at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) $orient after global\
      placement, now [lindex $now 0] at ([expr {[lindex $now 1] / double($dbu)}], [expr {[lindex $now 2] / double($dbu)}]) [lindex $now 3]"
    incr moved
  }
}
dict for {name inst} $spares {
  if {![dict exists $reference $name]} {
    fault "$name is not in the global placement"
  }
}
puts "SPARES kept since global placement: [expr {[dict size $reference] - $moved}] of [dict size $reference]"

# AREA AND UTILIZATION
# The share is judged on the global placement, where the pool was sized; one group more or
# less is the step in which it can be sized.
set group_area [expr {[dict size $groups] ? $spare_area / [dict size $groups] : 0.0}]
set share_final [expr {100.0 * $spare_area / $cell_area}]
set share_final_without [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]
set share_placed [expr {100.0 * $spare_area / ($reference_area - $spare_area)}]
set share_step [expr {100.0 * $group_area / ($reference_area - $spare_area)}]
puts [format "SPARES area %.2f um2 (%.3f um2 a group) of %.2f um2 standard cells; share %.2f%% of all, %.2f%% of the rest" \
  $spare_area $group_area $cell_area $share_final $share_final_without]
puts [format "SPARES share after global placement %.2f%% of %.2f um2 without spares, target %.1f%% within %.2f" \
  $share_placed [expr {$reference_area - $spare_area}] $spare_share $share_step]
if {abs($share_placed - $spare_share) > $share_step} {
  fault [format "the pool is %.2f%% of the placed cells, more than one group (%.2f) from the target %.1f%%" \
    $share_placed $share_step $spare_share]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "fill"} {
    set used [expr {$used + [area_of $inst]}]
  }
}
puts [format "SPARES utilization %.2f%% with spares, %.2f%% without (cells, taps and macros over %.2f um2 of core)" \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used - $spare_area) / $core_area}] $core_area]

# SPREAD
# The largest Manhattan distance from a flop of the level to the center of the nearest
# complete group.
set farthest 0.0
set farthest_flop {}
set flops 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp $flop_master [[$inst getMaster] getName]] || [regexp $spare_name $name]} {
    continue
  }
  incr flops
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  dict for {group center} $complete {
    lassign $center cx cy
    set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_flop $name
  }
}
if {![dict size $complete]} {
  fault "no complete spare group, so the spread cannot be measured"
} elseif {!$flops} {
  fault "$level has no flop"
} else {
  set spread [expr {$farthest / $dbu}]
  puts [format "SPARES spread %.2f um over %d flops, limit %.1f um, set by %s" $spread $flops $spare_spread_limit $farthest_flop]
  if {$spread > $spare_spread_limit} {
    fault [format "%s lies %.2f um from the nearest complete group, over %.1f um" $farthest_flop $spread $spare_spread_limit]
  }
}

# UNIT GROUPS OF THE TOP
# The band holds ingress and hashing in the west third, dispatch and control in the centre
# and the packer and egress in the east, with no regions, so each third must hold groups.
if {$level eq "jfu_top"} {
  set third [expr {[$core dx] / 3.0}]
  set counts {west 0 centre 0 east 0}
  dict for {group center} $complete {
    set index [expr {min(2, int(([lindex $center 0] - [$core xMin]) / $third))}]
    dict incr counts [lindex {west centre east} $index]
  }
  puts "SPARES band thirds: west [dict get $counts west], centre [dict get $counts centre], east [dict get $counts east]"
  dict for {part count} $counts {
    if {!$count} {
      fault "the $part third of the band holds no complete spare group"
    }
  }
}

finish $level
