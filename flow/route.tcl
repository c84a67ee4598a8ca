# ==============================================================================
# route.tcl    Global and detailed routing of pifo
# ==============================================================================

source flow/settings.tcl
file mkdir $report_dir

# ROUTE_STEP picks the half of the script, global or detail, so that each
# saves its own database and a detailed route can start again on its own.
set route_step [setting ROUTE_STEP global]
if {$route_step ni {global detail}} {
    error "ROUTE_STEP is $route_step, not global or detail"
}

if {$route_step eq "global"} {
    read_db $build_dir/5_cts.odb
} else {
    read_db $build_dir/6_1_global_route.odb
}
set block [ord::get_db_block]
source flow/load_timing.tcl
foreach hook [lsort [glob -nocomplain tools/hooks/route_layers*.tcl]] {
    source $hook
}

if {$route_step eq "global"} {

    # --------------------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------------------

    foreach {layer share} $route_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }

    set stage_start [clock seconds]
    global_route -congestion_iterations $route_iterations \
        -congestion_report_file $report_dir/6_1_congestion.rpt -verbose
    puts "global route [expr {[clock seconds] - $stage_start}] s"

    # --------------------------------------------------------------------------
    # Repair on global routes
    # --------------------------------------------------------------------------

    set stage_start [clock seconds]
    estimate_parasitics -global_routing
    puts "on global routes: setup [format %.1f [worst_slack -max -corner slow]] ps,\
        hold [format %.1f [worst_slack -min -corner fast]] ps"
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_max

    # Legalize the repairs and route again only the nets that they moved
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_repair.rpt
    puts "repair on global routes [expr {[clock seconds] - $stage_start}] s"

    # --------------------------------------------------------------------------
    # Antennas
    # --------------------------------------------------------------------------

    set violations [check_antennas -report_file $report_dir/6_1_antennas.rpt]
    if {$violations > 0} {
        repair_antennas
        check_antennas -report_file $report_dir/6_1_antennas_repaired.rpt
    }

    audit_cells
    check_placement
    estimate_parasitics -global_routing
    report_stage 6_1_global_route
    foreach hook [lsort [glob -nocomplain tools/hooks/route_global*.tcl]] {
        source $hook
    }
    write_db $build_dir/6_1_global_route.odb

    # Detailed routing starts only from global routes that nearly meet setup.
    set setup_slack [worst_slack -max -corner slow]
    if {$setup_slack < $route_start_slack} {
        error [format "setup misses by %.1f ps on global routes, limit %.1f ps for a detailed route" \
            [expr {-$setup_slack}] [expr {-$route_start_slack}]]
    }

} else {

    # --------------------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------------------

    set stage_start [clock seconds]
    detailed_route -output_drc $report_dir/6_2_route_drc.rpt \
        -droute_end_iter $route_end_iter -verbose 1
    puts "detailed route [expr {[clock seconds] - $stage_start}] s"

    # --------------------------------------------------------------------------
    # Repair on routed wires
    # --------------------------------------------------------------------------

    # The repair of routed timing is the router's own command, so it stands in
    # a hook. It extracts, repairs, routes the changes and keeps a round only
    # where it gains.
    set stage_start [clock seconds]
    foreach hook [lsort [glob -nocomplain tools/hooks/route_repair*.tcl]] {
        source $hook
    }
    puts "repair on routed wires [expr {[clock seconds] - $stage_start}] s"

    set violations [check_antennas -report_file $report_dir/6_2_antennas.rpt]
    audit_cells
    check_placement

    # Extraction drops the router's patches, so the database is saved first.
    write_db $build_dir/6_route.odb

    extract_parasitics -ext_model_file $rcx_rules -for_timing
    report_stage 6_2_route
    foreach hook [lsort [glob -nocomplain tools/hooks/route_report*.tcl]] {
        source $hook
    }
}
