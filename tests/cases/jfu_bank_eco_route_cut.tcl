# The hold margin of the ECO case, with M2 and M3 blocked over the first new buffer, so that
# the router cannot reach its pins.
set hold_margin 14
rename detailed_route plain_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set box [[$block findInst [lindex $::added 0]] getBBox]
  foreach layer {M2 M3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  plain_detailed_route {*}$args
}
