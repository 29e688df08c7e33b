set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COMPLETE GROUPS
set centers {}
dict for {group kinds} [spare_groups] {
  if {[spare_group_complete $kinds]} {
    dict set centers $group [spare_group_center $kinds]
  }
}
puts "SPARES complete groups [dict size $centers]"
if {![dict size $centers]} {
  puts "SPARES FAIL: no complete spare group in [file tail $::env(FLOW_INPUT)]"
  exit 1
}

# Manhattan distance from an instance to the center of its nearest complete group, in um.
proc nearest_group {inst} {
  lassign [inst_center $inst] x y
  set best {}
  dict for {group center} $::centers {
    set distance [expr {(abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])) / double($::dbu)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  return $best
}

# LOGIC CELLS
# Every placed cell but spares, taps, fill and macros, and the registers among them.
set cells {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match spare_g* [$inst getName]]
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set entry [list [$inst getName] {*}[nearest_group $inst]]
  lappend cells $entry
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $entry
  }
}
set cells [lsort -real -decreasing -index 2 $cells]
set registers [lsort -real -decreasing -index 2 $registers]

set report [open $::env(SPARES_REPORT) w]
puts $report "Nearest complete spare group of the logic of $design, Manhattan distance to the group's center\n"
puts $report [format "complete groups %d, logic cells %d, registers %d" [dict size $centers] [llength $cells] \
  [llength $registers]]
dict for {group center} $centers {
  puts $report [format "  spare_g%02d at %.2f %.2f um" $group {*}[lmap value $center {expr {$value / double($dbu)}}]]
}
puts $report "\nFarthest logic cells:"
foreach entry [lrange $cells 0 19] {
  puts $report [format "  %8.2f um  spare_g%02d  %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
}
puts $report "\nFarthest registers:"
foreach entry [lrange $registers 0 39] {
  puts $report [format "  %8.2f um  spare_g%02d  %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
}

# CANDIDATES
# Instances of the patterns in SPARES_CANDIDATES, farthest first.
if {[info exists ::env(SPARES_CANDIDATES)] && $::env(SPARES_CANDIDATES) ne ""} {
  puts $report "\nCandidates:"
  foreach pattern $::env(SPARES_CANDIDATES) {
    set found [lsearch -all -inline -glob -index 0 $cells $pattern]
    if {![llength $found]} {
      puts "SPARES FAIL: no logic cell matches $pattern"
      exit 1
    }
    foreach entry $found {
      puts $report [format "  %8.2f um  spare_g%02d  %s" [lindex $entry 2] [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
close $report
puts [format "SPARES farthest cell %.2f um (%s), farthest register %.2f um (%s)" [lindex $cells 0 2] \
  [lindex $cells 0 0] [lindex $registers 0 2] [lindex $registers 0 0]]
