source flow/load.tcl

# GRID
source flow/$::env(FLOW_LEVEL)/grid.tcl
pdngen

# SUPPLY CHECK
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    flow_fail "$net grid: $message"
  }
}

save_stage $::env(FLOW_STAGE)
