# DESIGN
foreach lib $::env(POWER_LIBS) {
    read_lib $lib
}
read_db $::env(POWER_DB)
# The func constraints with the tree built: the power of a clock's network
# follows the period that they give it, whatever the activity says, so a
# shift mode's slow scan clock would understate the idle clock tree.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
foreach clock [all_clocks] {
    puts "POWER CLOCK [get_name $clock] [get_property $clock period]"
}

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
