# ==============================================================================
# spare_delay.tcl    Delay that a spare adds, by wire length
# ==============================================================================

# sta -no_init -no_splash -exit scripts/spare_delay.tcl, with PLATFORM_DIR set.
# Prints the table of specification section 21.2 from the SS Liberty of LVT.

set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir      $platform_dir/lib/NLDM
set work_dir     [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}]/spare_delay.[pid]
file mkdir $work_dir

# Wire of the layout's estimates, fF per um
set wire_cap     0.173323

foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib*]] 0]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# A path cell drives a sink directly, through a spare NAND, or from a spare flop
set netlist [open $work_dir/spare.v w]
puts $netlist {
module spare_paths (input clock, input data, input side, output through, output direct, output launched);
  wire to_spare, from_spare, plain, flop_out;
  BUFx2_ASAP7_75t_L driver_a (.A(data), .Y(to_spare));
  NAND2xp5_ASAP7_75t_L spare (.A(to_spare), .B(side), .Y(from_spare));
  INVx1_ASAP7_75t_L sink_a (.A(from_spare), .Y(through));
  BUFx2_ASAP7_75t_L driver_b (.A(data), .Y(plain));
  INVx1_ASAP7_75t_L sink_b (.A(plain), .Y(direct));
  SDFHx1_ASAP7_75t_L flop (.CLK(clock), .D(side), .SE(side), .SI(side), .QN(flop_out));
  INVx1_ASAP7_75t_L sink_c (.A(flop_out), .Y(launched));
endmodule
}
close $netlist
read_verilog $work_dir/spare.v
link_design spare_paths

create_clock -name clock -period 1000 [get_ports clock]
set_input_delay 0 -clock clock [get_ports {data side}]
set_output_delay 0 -clock clock [get_ports {through direct launched}]
set_input_transition 30 [get_ports {data side}]

proc arrival {port} {
    set file $::work_dir/path.txt
    report_checks -to [get_ports $port] -path_delay max -digits 2 > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> value]} {
        error "no arrival at $port"
    }
    return $value
}

# The spare drives the path's load as well as its wire: one INVx1, then the
# sink net's load in fF as extra columns. The direct path drives the same load.
set loads {0 2 5 10}
puts [format "%-8s %-8s %s %-10s" "wire um" "cap fF" [join [lmap load $loads {format "%-12s" "+${load} fF ps"}] ""] "flop ps"]
set flop_base 0
foreach length {0 4 8 10 12 16 20 24} {
    set cap [expr {$wire_cap * $length}]
    set_load $cap [get_nets to_spare]
    set_load $cap [get_nets flop_out]
    set columns {}
    foreach load $loads {
        set_load [expr {$cap + $load}] [get_nets from_spare]
        set_load $load [get_nets plain]
        lappend columns [format "%-12.1f" [expr {[arrival through] - [arrival direct]}]]
    }
    set flop [arrival launched]
    if {$length == 0} {
        set flop_base $flop
    }
    puts [format "%-8d %-8.2f %s %-10.1f" $length $cap [join $columns ""] [expr {$flop - $flop_base}]]
}
file delete -force $work_dir
