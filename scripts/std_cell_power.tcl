# DESIGN
foreach lib $::env(POWER_LIBS) {
    read_lib $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# PARASITICS
# Extracted ones where given, else estimated from placement.
if {[info exists ::env(POWER_SPEF)] && [string trim $::env(POWER_SPEF)] ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# POWER
# One report for each activity file and instance of the design in it.
foreach {run saif} $::env(POWER_SAIFS) {
    foreach scope $::env(POWER_SCOPES) {
        puts "POWER REPORT $run $scope"
        read_saif -scope $scope $saif
        report_activity_annotation
        report_power
        puts "POWER END $run $scope"
    }
}
