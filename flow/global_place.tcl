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

# SPARE CELLS
source flow/spares.tcl

# CHECKS
# The spare flops' tied inputs have no arrival. Their pins are left out of the check by
# name, and counted, so that any other unconstrained endpoint still stops the flow.
check_supplies
report_to unconstrained.txt {check_setup -verbose -unconstrained_endpoints}
set file [open $::env(FLOW_DIR)/reports/unconstrained.txt]
set unconstrained [string trim [regsub -all -line {^generated-by:.*$} [read $file] {}]]
close $file
set spare_cells [lmap cell [get_cells -quiet spare_g*] {get_full_name $cell}]
set kept {}
set left_out 0
foreach line [split $unconstrained \n] {
  if {[regexp {unconstrained endpoints?\.?$} $line]} {
    continue
  }
  if {[regexp {^\s*(\S+)/[^/\s]+\s*$} $line -> cell] && $cell in $spare_cells} {
    incr left_out
    continue
  }
  lappend kept $line
}
set unconstrained [string trim [join $kept \n]]
puts "FLOW unconstrained check: $left_out spare cell pins left out of [llength $spare_cells] spare cells"
if {$unconstrained ne ""} {
  flow_fail "unconstrained endpoints:\n$unconstrained"
}

save_stage $::env(FLOW_STAGE) 1
