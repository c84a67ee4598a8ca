# ==============================================================================
# final_timing.tcl    Functional timing of the finished block
# ==============================================================================

# The ECO stage ends on the shift constraints where a build names them, so the
# finished block is timed once more in the functional mode. Setup must meet.

source flow/settings.tcl
file mkdir $report_dir

read_db $build_dir/8_final.odb
source flow/load_timing.tcl
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage 8_final

set final_setup [worst_slack -max -corner slow]
if {$final_setup < 0} {
    error [format "the finished block misses setup by %.1f ps in the functional mode" [expr {-$final_setup}]]
}
