source flow/lib.tcl
source flow/$::env(CHECK_LEVEL)/settings.tcl
read_db $::env(CHECK_DB)

# A test case from tests/cases may damage the design before the check.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

check_sram_gates
