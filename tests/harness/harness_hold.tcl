# ==============================================================================
# harness_hold.tcl    Hold repair of the harness top at FF
# ==============================================================================

source flow/settings.tcl

set handoff_dir [setting HANDOFF $build_dir/handoff]
set harness_dir [setting HARNESS $handoff_dir/harness]

# ------------------------------------------------------------------------------
# Fast corner alone
# ------------------------------------------------------------------------------

foreach lib $fast_libs {
    read_liberty $lib
}
read_liberty $handoff_dir/${design_top}_FF.lib
read_db $harness_dir/tree.odb
source tests/harness/approved_cells.tcl

source $rc_tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
read_sdc [setting HARNESS_SDC tests/harness/harness.sdc]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

global_route -allow_congestion
estimate_parasitics -global_routing
set hold_before [worst_slack -min]
set hold_tns_before [total_negative_slack -min]
set setup_before [worst_slack -max]

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement {4000 500}
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
set report [open $harness_dir/hold_repair.rpt w]
puts $report "hold repair at FF on global routes, margin $hold_margin ps"
puts $report [format "  %-28s %10.1f ps -> %10.1f ps" "hold WNS, FF" $hold_before [worst_slack -min]]
puts $report [format "  %-28s %10.1f ps -> %10.1f ps" "hold TNS, FF" $hold_tns_before [total_negative_slack -min]]
puts $report [format "  %-28s %10.1f ps -> %10.1f ps" "setup WNS, FF" $setup_before [worst_slack -max]]
puts $report "  cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
dict for {master count} $added {
    puts $report [format "    %-28s %5d" $master $count]
}
close $report
write_db $harness_dir/hold.odb
