# ==============================================================================
# report_modes.tcl    Placed setup slack of one mode at the slow corner
# ==============================================================================

# The flow times the functional mode only. This reads the placed database
# with the sign-off constraints of MODE (func or shift) for the trial table.

source flow/settings.tcl
set mode [setting MODE func]

read_db $build_dir/4_place.odb
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_sdc [setting CONSTRAINTS constraints]/pifo_$mode.sdc

source $rc_tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_dir/4_place_$mode.rpt w]
puts $report [format "%-28s %8.1f ps" "setup WNS, slow, $mode" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-28s %8.1f ps" "setup TNS, slow, $mode" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_dir/4_place_$mode.rpt
report_checks -path_delay max -fields {fanout} -digits 1 >> $report_dir/4_place_$mode.rpt
puts [exec head -2 $report_dir/4_place_$mode.rpt]
