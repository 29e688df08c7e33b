# The grid script ties only the taps to ground, so every other cell has an open VSS pin.
rename add_global_connection plain_add_global_connection
proc add_global_connection {args} {
  if {"-ground" in $args} {
    lappend args -inst_pattern {^TAP.*}
  }
  plain_add_global_connection {*}$args
}
