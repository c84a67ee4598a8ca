# ==============================================================================
# harness_corner.tcl    Harness top timed at one corner
# ==============================================================================

source flow/settings.tcl

set handoff_dir [setting HANDOFF $build_dir/handoff]
set harness_dir [setting HARNESS $handoff_dir/harness]
set corner      [setting HARNESS_CORNER ""]
set report_file $harness_dir/corner_$corner.rpt

# ------------------------------------------------------------------------------
# One corner a session
# ------------------------------------------------------------------------------

switch -- $corner {
    SS      { set corner_libs $slow_libs }
    FF      { set corner_libs $fast_libs }
    default { error "HARNESS_CORNER must be SS or FF, not '$corner'" }
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_liberty $handoff_dir/${design_top}_$corner.lib
read_db $harness_dir/hold.odb

source $rc_tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
read_sdc [setting HARNESS_SDC tests/harness/harness.sdc]
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Block pins and the flops that capture the block outputs
set block_inputs  {}
set output_captures {}
foreach instance {u_west u_east} {
    foreach pin [get_pins $instance/*] {
        set name [get_property $pin lib_pin_name]
        if {$name in {clk tclk}} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend block_inputs $pin
        } else {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                lappend output_captures $load
            }
        }
    }
}
if {[llength $block_inputs] == 0 || [llength $output_captures] == 0} {
    error "no block pins found in the harness"
}

# Worst slack over pins, or none when no pin is timed
proc worst_at {pins property} {
    set worst none
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]
}

set report [open $report_file w]
puts $report "harness top at $corner, repaired tree, global routes"
puts $report [format "  %-36s %10.1f ps" "setup WNS, $corner" [worst_slack -max]]
puts $report [format "  %-36s %10.1f ps" "setup TNS, $corner" [total_negative_slack -max]]
puts $report [format "  %-36s %10.1f ps" "hold WNS, $corner"  [worst_slack -min]]
puts $report [format "  %-36s %10.1f ps" "hold TNS, $corner"  [total_negative_slack -min]]
puts $report [format "  %-36s %10s ps" "setup WNS, $corner, block inputs"  [worst_at $block_inputs slack_max]]
puts $report [format "  %-36s %10s ps" "setup WNS, $corner, block outputs" [worst_at $output_captures slack_max]]
puts $report [format "  %-36s %10s ps" "hold WNS, $corner, block inputs"   [worst_at $block_inputs slack_min]]
puts $report [format "  %-36s %10s ps" "hold WNS, $corner, block outputs"  [worst_at $output_captures slack_min]]
close $report

report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -fields {slew cap} -digits 1 >> $report_file
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report_file
report_clock_skew -hold >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
