source flow/load.tcl

# PARASITICS
# Placement estimates stand in for extraction until the level is routed.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
