# ==============================================================================
# harness.tcl    Two pifo abstracts timed side by side
# ==============================================================================

source flow/settings.tcl

source tests/harness/pair.tcl
set report_file $harness_dir/harness.rpt

# ------------------------------------------------------------------------------
# Abutment
# ------------------------------------------------------------------------------

# Pin shapes of the two blocks that touch or stand closer than the spacing of
# their layer, which the router cannot mend.
proc pin_shapes {instance} {
    set shapes {}
    foreach iterm [$instance getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set box [$iterm getBBox]
        lappend shapes [list [$mterm getName] [$layer getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$layer getSpacing]]
    }
    return $shapes
}
set clashes {}
foreach a [pin_shapes [$block findInst u_west]] {
    foreach b [pin_shapes [$block findInst u_east]] {
        lassign $a name_a layer_a ax0 ay0 ax1 ay1 spacing
        lassign $b name_b layer_b bx0 by0 bx1 by1
        if {$layer_a ne $layer_b} {
            continue
        }
        if {$bx0 - $ax1 < $spacing && $ax0 - $bx1 < $spacing && $by0 - $ay1 < $spacing && $ay0 - $by1 < $spacing} {
            lappend clashes "u_west/$name_a u_east/$name_b on $layer_a"
        }
    }
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

proc report_harness {title} {
    set report [open $::report_file a]
    puts $report "\n$title"
    puts $report [format "  %-30s %10.1f ps" "setup WNS, SS" [worst_slack -max]]
    puts $report [format "  %-30s %10.1f ps" "setup TNS, SS" [total_negative_slack -max]]
    puts $report [format "  %-30s %10.1f ps" "hold WNS, SS"  [worst_slack -min]]
    puts $report [format "  %-30s %10.1f ps" "hold TNS, SS"  [total_negative_slack -min]]
    close $report
}

set report [open $report_file w]
puts $report "harness: two $design_top abstracts, gap $gap um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "flops: [llength $flops], pin shapes closer than their spacing across the gap: [llength $clashes]"
foreach clash [lrange $clashes 0 4] {
    puts $report "  $clash"
}
close $report

source $rc_tcl
set_wire_rc -clock -layer $cts_wire_layer
read_sdc [setting HARNESS_SDC tests/harness/harness.sdc]
estimate_parasitics -placement
repair_design

# With ideal clocks the timer places each block's registers at the clock edge
# and its clock pin early by the insertion delay of its model.
estimate_parasitics -placement
report_harness "ideal clocks at the top"

# The top's own tree, which the tree builder balances against the blocks'
# insertion delay.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]
# Buffers that the tree builder puts over a block must travel far to a row.
detailed_placement -max_displacement {4000 500}
estimate_parasitics -placement
report_harness "the top's clock tree built, propagated"
report_clock_latency -include_internal_latency > $harness_dir/clock_latency.rpt

report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap} -digits 1 >> $report_file
report_checks -path_delay min -fields {slew cap} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# With a gap, the router shows whether the pins can be reached through it.
if {$gap > 0} {
    set_routing_layers -signal M2-M7
    global_route -allow_congestion -verbose
    estimate_parasitics -global_routing
    report_harness "global routes"
    detailed_route -output_drc $harness_dir/route_drc.rpt -droute_end_iter 20 -verbose 0
    write_def $harness_dir/pifo_pair.def
    set markers 0
    if {[file exists $harness_dir/route_drc.rpt]} {
        set drc [open $harness_dir/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
    }
    set report [open $report_file a]
    puts $report "\nrouter markers after detailed routing: $markers"
    close $report
}
