# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_lef $::env(CHECK_ABSTRACT)

set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "HANDOFF FAIL: $::env(CHECK_ABSTRACT) holds no macro $level"
  exit 1
}
set faults {}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# Shapes as {layer x0 y0 x1 y1}, counted from the die's lower left corner.
proc shape {box} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] - [$::die xMin]}] [expr {[$box yMin] - [$::die yMin]}] \
    [expr {[$box xMax] - [$::die xMin]}] [expr {[$box yMax] - [$::die yMin]}]
}

proc side {shape} {
  lassign $shape layer x0 y0 x1 y1
  set sides {}
  foreach {name touches} [list west [expr {$x0 == 0}] east [expr {$x1 == [$::die dx]}] \
    south [expr {$y0 == 0}] north [expr {$y1 == [$::die dy]}]] {
    if {$touches} {
      lappend sides $name
    }
  }
  return [expr {[llength $sides] == 1 ? $sides : "inside"}]
}

# OUTLINE
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um, the die\
    [microns [$die dx]] x [microns [$die dy]] um"
}

# PINS
set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set summary {}
set supply {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape $box]
    }
  }
  set shapes [lsort $shapes]
  if {![dict exists $abstract $name]} {
    lappend faults "port $name is missing from the abstract"
    continue
  }
  lassign [dict get $abstract $name] direction use pin_shapes
  dict unset abstract $name
  if {$direction ne [$bterm getIoType]} {
    lappend faults "pin $name is $direction in the abstract and [$bterm getIoType] in the layout"
  }
  if {$use ne [$bterm getSigType]} {
    lappend faults "pin $name is $use in the abstract and [$bterm getSigType] in the layout"
  }
  if {$pin_shapes ne $shapes} {
    lappend faults "pin $name has [llength $pin_shapes] shapes in the abstract and [llength $shapes] in the layout, or\
      they differ: [lrange $pin_shapes 0 1] against [lrange $shapes 0 1]"
  }
  if {![llength $shapes]} {
    lappend faults "port $name has no shape in the layout"
    continue
  }
  if {$use in {POWER GROUND}} {
    foreach item $shapes {
      dict lappend supply "$name [lindex $item 0]" $item
    }
    continue
  }
  foreach item $shapes {
    set edge [side $item]
    if {$edge eq "inside"} {
      lappend faults "pin $name lies on no single edge: $item"
      continue
    }
    lassign $item layer x0 y0 x1 y1
    set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    dict lappend summary "$edge $layer" $along
  }
}
foreach name [dict keys $abstract] {
  lappend faults "abstract pin $name is no port of the layout"
}

# OBSTRUCTIONS
# Every layer from M1 up to the level's highest routing layer must be closed over the whole
# outline, so that nothing of the placing design is routed across the level.
set closed {}
foreach box [$master getObstructions] {
  lassign [shape $box] layer x0 y0 x1 y1
  if {$x0 <= 0 && $y0 <= 0 && $x1 >= [$die dx] && $y1 >= [$die dy]} {
    lappend closed $layer
  }
}
foreach layer $::env(CHECK_CLOSED_LAYERS) {
  if {$layer ni $closed} {
    lappend faults "layer $layer is not closed over the whole outline"
  }
}

# REPORT
set tag "$level [file tail $::env(CHECK_ABSTRACT)]"
puts "HANDOFF $tag outline [microns [$master getWidth]] x [microns [$master getHeight]] um"
foreach key [lsort [dict keys $summary]] {
  set positions [lsort -real [dict get $summary $key]]
  puts [format "HANDOFF %s pins %s %d from %s to %s um" $tag $key [llength $positions] \
    [microns [lindex $positions 0]] [microns [lindex $positions end]]]
}
foreach key [lsort [dict keys $supply]] {
  puts "HANDOFF $tag supply $key [llength [dict get $supply $key]] shapes"
}
puts "HANDOFF $tag closed layers [lsort -dictionary [lsort -unique $closed]]"
if {[llength $faults]} {
  puts "HANDOFF FAIL: $tag differs from $::env(CHECK_DEF) in [llength $faults] places: [join [lrange $faults 0 9] {; }]"
  exit 1
}
puts "HANDOFF $tag matches the ports of $::env(CHECK_DEF)"
