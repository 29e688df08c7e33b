# Feed points for the static drop analysis of the top, written as the power.sources lines of
# signoff/jfu_top.toml. The supply arrives through a checkerboard of VDD and VSS bumps centred
# on the die. A bump lands on the nearest M9 strap of its net, and its pad covers a short
# length of that strap, so each bump gives a few points along the strap.
foreach lef $::env(BUMP_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)

set pitch 32.4                                 ;# between neighbouring bumps, VDD beside VSS
set pad 16.0                                   ;# pad length along the strap
set points 4                                   ;# feed points under one pad

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# M9 STRAPS
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength [dict get $straps $net]]} {
    puts stderr "no M9 straps on $net"
    exit 1
  }
  dict set sources $net {}
}

# BUMPS
set columns [expr {int(($width - $pad) / $pitch) + 1}]
set rows [expr {int(($height - $pad) / $pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $pitch) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    set nearest [lindex [lsort -real -index 0 [lmap strap [dict get $straps $net] {
      list [expr {abs([lindex $strap 0] - $x)}] {*}$strap
    }]] 0]
    lassign $nearest distance strap_x bottom top
    if {$distance > $pad / 2} {
      puts stderr [format "bump at %.1f %.1f finds no %s strap under its pad" $x $y $net]
      exit 1
    }
    for {set point 0} {$point < $points} {incr point} {
      set point_y [expr {$y - $pad / 2 + $pad * ($point + 0.5) / $points}]
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
    }
  }
}

set out [open $::env(BUMP_OUT) w]
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
