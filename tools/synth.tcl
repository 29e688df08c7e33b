# LIBRARIES
# The first library sets the time unit, so the macro views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# SOURCES
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# SETTINGS
# Keep every register under its own name and polarity, so that sign-off's RTL check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_thread_count $::env(THREADS)

# CONSTRAINTS
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# BUILD
file mkdir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $::env(SYNTH_REPORTS)/results.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/estimate.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.txt

write_netlist $::env(SYNTH_NETLIST)
