# ==============================================================================
# settings.tcl    Layout settings of the pifo block, by stage
# ==============================================================================

# Make points a stage at its build folder and kit through the environment.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set design_top    pifo
set build_dir     [setting BUILD build/pifo]
set netlist_file  $build_dir/synth.v
set sdc_file      $build_dir/synth.sdc
set dont_use_file $build_dir/cells/dont_use.txt
set report_dir    $build_dir/reports

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir  [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set lib_dir       $platform_dir/lib/NLDM

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner, every Vt: repair may reach SLVT where the list allows it.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Fast corner for hold. The kit holds a second, later SIMPLE RVT file at FF,
# which its own flow leaves out, so the files are named by their dates.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
    }
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set macro_libs    [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_cell      TAPCELL_ASAP7_75t_R
set tracks_tcl    $platform_dir/openRoad/make_tracks.tcl
set rc_tcl        $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set start_utilization  0.52
set die_aspect         1.6      ;# width over height
# Core margin of 2.16 um, a multiple of both the row height and the M4 pitch,
# keeps macros flush with the core on the rows and their pins on the M4 tracks.
set core_margin        2.16
# Outline frozen at RTL freeze, from the four-bank netlist at 52%
set die_width          192.24
set die_height         120.15

set bank_master        fakeram_256x64
set table_master       fakeregfile_128x64
set channel_min        8.0      ;# narrowest channel in front of macro pins

# Macro places in die coordinates: lower left corner and orientation. The
# banks have their pins on the west edge, so a mirrored bank (MY) faces east.
# One row on the south edge in four pairs, each pair facing its channel, with
# the 14.2 um gap between the second and third pair.
set macro_places {
    u_bucket.u_bank[0].u_bank.u_macro     2.160   2.160  MY
    u_bucket.u_bank[1].u_bank.u_macro    28.870   2.160  R0
    u_bucket.u_bank[2].u_bank.u_macro    45.590   2.160  MY
    u_bucket.u_bank[3].u_bank.u_macro    72.300   2.160  R0
    u_bucket.u_bank[4].u_bank.u_macro   103.220   2.160  MY
    u_bucket.u_bank[5].u_bank.u_macro   129.930   2.160  R0
    u_bucket.u_bank[6].u_bank.u_macro   146.650   2.160  MY
    u_bucket.u_bank[7].u_bank.u_macro   173.360   2.160  R0
    u_bucket.u_tails.u_macro              2.160  45.360  MY
    u_bucket.u_heads.u_macro            181.720  45.360  R0
}

# Soft placement blockages over the channels keep global placement out.
# Legalization and repair may still put the buffers of the macro pins there.
set channels {
     18.880   2.160   28.870  44.160
     62.310   2.160   72.300  44.160
    119.940   2.160  129.930  44.160
    163.370   2.160  173.360  44.160
}

# Pin regions by edge, as die coordinates along it ("*" for the whole edge).
# West and east pins stand above the pointer tables, whose M4 obstruction they
# would meet, and the south pins in the gap of the bank row.
set pin_regions {
    left    79.960 119.150  {enq_*}
    right   79.960 119.150  {desc_*}
    top     *      *        {adv_* gnt_*}
    bottom  90.020 102.220  {clk tclk rst_n trst_n time_gray* test_mode scan_en}
    bottom  90.020 102.220  {scan_in* scan_out*}
}

# A file of pin places by edge replaces the regions at the floorplan. The
# regions still bound every pin in the floorplan check.
set pin_places_file    ""
set pin_moves          {}       ;# edge, ports and shift (um) along it

set pin_layer_hor      M4
set pin_layer_ver      M5
set pin_spacing        0.144    ;# three M5 tracks
set pin_corner_keepout 1.0

# Taps stand in a checkerboard, so no cell is more than 12 um from one along
# either well, against the kit's 30 um.
set tap_distance       24.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_net         VDD
set ground_net         VSS

set rail_width         0.018
set m5_width           0.120
set m5_spacing         0.072
set m5_pitch           5.400
set m5_offset          0.300
set macro_m5_pitch     2.160
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.400
set m6_offset          0.513
set m7_width           0.544
set m7_pitch           12.000
set m7_offset          3.000
set m8_width           1.600
set m8_pitch           6.000
set m8_offset          3.000
set m9_width           1.600
set m9_pitch           12.000
set m9_offset          3.000
# Vias above M6 at the default cut pitch break the V6 and V8 spacing rules.
# V6 gets bar cuts, so it needs a pitch in each direction.
set m6_m7_cut_pitch    {0.34 0.08}
set m8_m9_cut_pitch    0.114
# The kit's setRC gives M8 and M9 no resistance. These come from its extraction rules.
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count   24
set scan_chain_max     300
set scan_timer_chain   23
set scan_clock         clk
set scan_timer_clock   tclk
set scan_enable_port   scan_en
set scan_enable_fanout 64       ;# largest fanout in its buffer tree
set scan_in_pattern    scan_in
set scan_out_pattern   scan_out
set scan_inverter      INVx2    ;# Vt follows the flop
# Ports sampled as data by a synchronizer's first stage.
set async_ports        {rst_n trst_n}
set scan_swap_map {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
    DFFHQx4   SDFHx4
    DFFLQNx1  SDFLx1
    DFFLQNx2  SDFLx2
    DFFLQNx3  SDFLx3
    DFFLQx4   SDFLx4
}
set scan_stripe_height 10.8     ;# serpentine band for ordering by location
set scan_chain_file    $build_dir/scan_chains.txt

# ------------------------------------------------------------------------------
# Placement and timing
# ------------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.66
set place_util_max     0.70
set place_setup_margin 0.0      ;# ps, repair target of placement
set port_buffer        BUFx4_ASAP7_75t_R
# With port_buffers_held set, each signal port whose pin stands over a macro
# (flow/port_wires.tcl) has a port buffer of its own at the pin, fixed where
# placement legalizes it.
set port_buffers_held  0
set report_path_count  20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# LVT buffers only, since SLVT clock cells are off the approved list.
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer    BUFx16f_ASAP7_75t_L
set cts_cluster_size   24
set cts_cluster_span   20.0     ;# um
set cts_max_skew       30.0     ;# ps, the tree and a reserve for routing
set cts_wire_layer     M5
set macro_clock        clk
set macro_clock_pins   {clk wclk rclk}
set macro_feed_choices 6        ;# nearest leaf buffers tried for each macro
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# The macro inputs hold 50 ps at every corner in the Liberty itself. The margin
# covers the gap between estimated and extracted wires.
set setup_margin       5.0      ;# ps
set hold_margin        10.0     ;# ps
set hold_buffer_max    25       ;# percent of the cells

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_signal_layers M2-M7
set route_clock_layers  M4-M7
# Layers of the port nets whose pins stand over a macro, whose first cells
# stand on its far side (flow/port_wires.tcl). Empty leaves them to the
# routers.
set port_wire_layers    ""
# Share of each layer's tracks held back from global routing. Usage stays at
# 11 to 24% a layer, and the only hot spots (120% on under 3% of the die) are
# the mouths of the bank channels, which no adjustment moved. M2 and M3 keep a
# little room for pin access; held back further, M2 to M4 only added overflow.
set route_adjustments {
    M2 0.10
    M3 0.10
}
set route_iterations   100
set route_start_slack  -20.0    ;# ps, worst setup on global routes that goes on
set route_end_iter     64
set route_repair_rounds 3

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

set eco_setup_margin   0.0      ;# ps
set eco_hold_margin    2.0      ;# ps
set eco_marker_rounds  3        ;# reroutes of the nets at router markers
set eco_shift_constraints ""     ;# shift-mode constraints whose hold the ECO repairs
set eco_shift_keep_slack  ""     ;# ps, functional paths held during that repair

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Each Vt needs fill of its own implant, so fill comes in all three.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set gds_files [list \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set klayout_tech       $platform_dir/KLayout/asap7.lyt
set flow_home          [setting FLOW_HOME /opt/orfs/flow]
# Neither SRAM has a layout in the kit, so both stay empty boxes in the GDS.
set gds_allow_empty    {fake.*}

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The timing models keep the layout timer's delay for gate inputs that switch
# together, as released in 1.0 and 1.1.1.
set model_joint_inputs 1

# ------------------------------------------------------------------------------
# Build settings
# ------------------------------------------------------------------------------

# A derivative keeps its outline, macro places, pins and other settings of its
# own in files read last, so that their values replace those above.
foreach layout_settings [setting LAYOUT_SETTINGS ""] {
    source $layout_settings
}
