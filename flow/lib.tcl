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
