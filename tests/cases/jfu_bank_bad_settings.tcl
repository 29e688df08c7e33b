source flow/jfu_bank/settings.tcl
set utilization_target 60.0
set scan_chains 2
set signal_layers {M2 M7}
set allowed_orientations {R0 MY R90}
set pin_edge top
