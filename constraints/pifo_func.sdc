# ==============================================================================
# pifo_func.sdc    Functional mode constraints of pifo
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1119.8 [get_ports clk]
create_clock -name tclk -period 3200.0 [get_ports tclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test controls low, so every scan mux passes D
# and both reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both memories have a typical view only, so their arcs get 10% each way.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Once the tree is
# built, this file must be read again so that the reference pins follow it.
source /opt/signoff/sdc.tcl
set core  [at_mean_arrival clk]
set timer [at_mean_arrival tclk]

# West, enqueue
set enqueue_inputs [get_ports {enq_valid enq_cfg enq_handle[*] enq_rank[*] enq_elig[*]}]
set_input_delay  {*}$core -max 504 $enqueue_inputs
set_input_delay  {*}$core -min 0   $enqueue_inputs
set_output_delay {*}$core -max 504 [get_ports enq_ready]
set_output_delay {*}$core -min 0   [get_ports enq_ready]

# North, advertisement and grant
set grant_inputs [get_ports {gnt_valid gnt_sel}]
set adv_outputs  [get_ports {adv_valid[*] adv_handle0[*] adv_handle1[*]}]
set_input_delay  {*}$core -max 728 $grant_inputs
set_input_delay  {*}$core -min 0   $grant_inputs
set_output_delay {*}$core -max 728 $adv_outputs
set_output_delay {*}$core -min 0   $adv_outputs

# East, descriptors
set desc_outputs [get_ports {desc_valid desc_reply desc_handle[*] desc_data[*]}]
set_output_delay {*}$core -max 448 $desc_outputs
set_output_delay {*}$core -min 0   $desc_outputs

# South, time base
set_input_delay  {*}$timer -max 504 [get_ports {time_gray[*]}]
set_input_delay  {*}$timer -min 0   [get_ports {time_gray[*]}]

# South, scan ports. Chains 0 to 22 hold clk flops. Chain 23 starts with the
# clk flops that the others have no room for and ends on the tclk flops, so
# its input is timed on clk and its output on tclk. The chains are idle here,
# so the ports take the default budgets.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
lappend core_scan_in "scan_in\[23\]"
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$core  -max 504 $core_scan_in
set_input_delay  {*}$core  -min 0   $core_scan_in
set_output_delay {*}$core  -max 448 $core_scan_out
set_output_delay {*}$core  -min 0   $core_scan_out
set_output_delay {*}$timer -max 448 [get_ports {scan_out[23]}]
set_output_delay {*}$timer -min 0   [get_ports {scan_out[23]}]

# The last clk flop of chain 23 reaches the first tclk flop, a capture flop or
# one of the timer reset synchronizer, at its scan input alone, which carries
# data in shift mode only, where the shift constraints time it. Here it is
# bounded like the other crossings.
set_max_delay 1119.8 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_time.captured*/SI u_time.u_timer_reset.*/SI}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_time.captured*/SI u_time.u_timer_reset.*/SI}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

set time_capture     [get_cells {u_time.captured*}]
set time_first_stage [get_pins  {u_time.g_sync*.u_sync.first*/D}]
set timer_reset      [get_cells {u_time.u_timer_reset.second_n*}]
set timer_reset_in   [get_pins  {u_time.u_reset_sync.first*/D}]

# The Gray time base crosses from tclk into clk on two-flop synchronizers. One
# core period bounds the skew between its bits, and the clocks are asynchronous,
# so the path has no hold check.
set_max_delay 1119.8 -ignore_clock_latency -from $time_capture -to $time_first_stage
set_false_path -hold -from $time_capture -to $time_first_stage

# The synchronized timer reset crosses into clk on its own synchronizer, bounded
# to one core period like the time base.
set_max_delay 1119.8 -ignore_clock_latency -from $timer_reset -to $timer_reset_in
set_false_path -hold -from $timer_reset -to $timer_reset_in

# Both reset pins are asynchronous and are sampled as data by the first stage
# of their synchronizer. One core period bounds the pin to that stage.
set_max_delay 1119.8 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
