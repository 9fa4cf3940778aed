# Sign-off extracts in OpenROAD from the DEF, and the router's own extraction
# gave 3% more wire capacitance on the partition, so this session reads the
# DEF the same way.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# EXTRACTION
# Nominal capacitance with the technology LEF's cut resistance. The corners
# are scaled from it afterwards.
source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
