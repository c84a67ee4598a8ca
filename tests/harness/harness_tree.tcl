# ==============================================================================
# harness_tree.tcl    Clock tree of the harness top at SS
# ==============================================================================

source flow/settings.tcl
source tests/harness/pair.tcl
source tests/harness/approved_cells.tcl

# ------------------------------------------------------------------------------
# Wires and constraints
# ------------------------------------------------------------------------------

source $rc_tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
read_sdc [setting HARNESS_SDC tests/harness/harness.sdc]
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The top's tree is built with the block's own tree settings, against the
# models' insertion delay at the slow corner.
set cts_options [list \
    -buf_list                     $cts_buffers \
    -root_buf                     $cts_root_buffer \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span]
foreach hook [lsort [glob -nocomplain tools/hooks/cts_options*.tcl]] {
    source $hook
}
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# Buffers that the tree builder puts over a block must travel far to a row.
detailed_placement -max_displacement {4000 500}
check_placement
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $harness_dir/tree_latency.rpt
report_clock_skew > $harness_dir/tree_skew.rpt
report_clock_skew -hold >> $harness_dir/tree_skew.rpt
report_check_types -max_slew -max_capacitance -violators > $harness_dir/tree_electrical.rpt
puts [format "tree at SS: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $harness_dir/tree.odb
