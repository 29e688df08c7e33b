# ROUTED EXTRACTION
# The extraction that sign-off runs, on the DEF that it reads: OpenROAD's extractor with the
# kit's rules file, its first model and the kit's via resistances. Environment: EXTRACT_LEFS,
# EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_UNITS (a Liberty file that sets the units), PLATFORM_DIR.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
read_liberty $::env(EXTRACT_UNITS)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
