# CLOCK PERIOD AND PARTITION BUDGET
# The functional period has one source: target_ns of the first clock in design.json, read from
# the project's root. The benches run at its period_ns; scripts/set_period.sh writes both, in
# design.json and in designs/jfu_bank.json, and make check-period holds the two files equal.
set period_file [open design.json r]
set period_text [read $period_file]
close $period_file
if {![regexp {"target_ns":\s*([0-9.]+)} $period_text -> period_target_ns]} {
  error "design.json holds no target_ns"
}
# ps
set period [expr {round($period_target_ns * 1000.0)}]

# Each partition port gives the outside half of the period, rounded to the picosecond
# (Partition budgets, section Port budgets): 400 ps at 800 ps, 445 ps at 889 ps.
set partition_outside [expr {round($period / 2.0)}]
