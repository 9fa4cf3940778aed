# DESIGN
set out $::env(REPORT_DIR)
foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
write_def $out/$::env(REPORT_NAME).def

# TIMING AT THE SLOW CORNER
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns -digits 3 > $out/tns.txt
report_wns -digits 3 > $out/wns.txt
report_worst_slack -max -digits 3 > $out/worst_setup.txt
report_worst_slack -min -digits 3 > $out/worst_hold.txt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 3 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt
