source flow/load.tcl

# FIRST PLACEMENT
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl
if {[file exists flow/$::env(FLOW_LEVEL)/scan_partitions.tcl]} {
  source flow/$::env(FLOW_LEVEL)/scan_partitions.tcl
}

# SECOND PLACEMENT
global_placement -incremental -density $place_density -pad_left 1 -pad_right 1

# CHECKS
check_supplies
report_to unconstrained.txt {check_setup -verbose -unconstrained_endpoints}
set file [open $::env(FLOW_DIR)/reports/unconstrained.txt]
set unconstrained [string trim [regsub -all -line {^generated-by:.*$} [read $file] {}]]
close $file
if {$unconstrained ne ""} {
  flow_fail "unconstrained endpoints:\n$unconstrained"
}

save_stage $::env(FLOW_STAGE) 1
