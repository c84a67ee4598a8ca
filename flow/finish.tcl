# ==============================================================================
# finish.tcl    Fill, final views and GDS of pifo
# ==============================================================================

source flow/settings.tcl
file mkdir $report_dir

read_db $build_dir/7_eco.odb
set block [ord::get_db_block]

proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set taps_before [count_masters $tap_cell]
filler_placement $fill_cells
global_connect
check_placement -verbose

set taps_after [count_masters $tap_cell]
if {$taps_after != $taps_before} {
    error "fill changed the taps from $taps_before to $taps_after"
}

set report [open $report_dir/8_final.rpt w]
puts $report [format "%-24s %8d" "tap cells"  $taps_after]
foreach master $fill_cells {
    puts $report [format "%-24s %8d" $master [count_masters $master]]
}
close $report
report_design_area >> $report_dir/8_final.rpt
puts [read [open $report_dir/8_final.rpt]]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db      $build_dir/8_final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The kit's layer file names its LEFs relative to the DEF, so a copy with
# absolute paths is written beside the GDS. Without it the signal vias are
# lost with only a warning.
set gds_dir $build_dir/gds
file mkdir $gds_dir
exec python3 $flow_home/util/generate_klayout_tech.py \
    --template $klayout_tech --output $gds_dir/klayout.lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
    --reference-dir $gds_dir >@ stdout 2>@ stderr

set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz \
    -rd design_name=$design_top \
    -rd in_def=$build_dir/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$gds_dir/klayout.lyt \
    -rd layer_map= \
    -r $flow_home/util/def2stream.py > $gds_dir/merge.log 2>@ stderr
puts [exec grep -c {WARNING.*GDS_ALLOW_EMPTY} $gds_dir/merge.log]

# The merge writes the time of writing into the library and every structure
# header. Zero dates make every build of one layout give the same bytes.
exec python3 scripts/gds_dates.py $build_dir/final.gds >@ stdout 2>@ stderr
