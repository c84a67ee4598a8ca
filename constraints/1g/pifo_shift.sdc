# ==============================================================================
# pifo_shift.sdc    Scan shift mode constraints of pifo, 1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds both test controls high, so every scan mux passes SI, the
# clock gates are open and the reset pins drive the resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan port names
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
lappend core_scan_in "scan_in\[23\]"

# Core domain, chains 0 to 22, the input of chain 23 and the functional ports
set core_inputs  [get_ports [concat $core_scan_in {rst_n enq_valid enq_cfg enq_handle[*] enq_rank[*]
    enq_elig[*] gnt_valid gnt_sel}]]
set core_outputs [get_ports [concat $core_scan_out {enq_ready adv_valid[*] adv_handle0[*]
    adv_handle1[*] desc_valid desc_reply desc_handle[*] desc_data[*]}]]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Timer domain, the output of chain 23 and the time base
set timer_inputs [get_ports {trst_n time_gray[*]}]
set_input_delay  {*}$timer -max 4000 $timer_inputs
set_input_delay  {*}$timer -min 0    $timer_inputs
set_output_delay {*}$timer -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$timer -min 0    [get_ports {scan_out[23]}]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

set time_capture     [get_cells {u_time.captured*}]
set time_first_stage [get_pins  {u_time.g_sync*.u_sync.first*/D}]
set timer_reset      [get_cells {u_time.u_timer_reset.second_n*}]
set timer_reset_in   [get_pins  {u_time.u_reset_sync.first*/D}]

# The time base still crosses from tclk into clk on its synchronizers while the
# chains shift. The clocks share a period here but not a tree, so these paths
# keep the functional bound of one core period and no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from $time_capture -to $time_first_stage
set_false_path -hold -from $time_capture -to $time_first_stage

# The timer reset enters clk on its own synchronizer, from the synchronizer
# output and, with test_mode bypassing it, straight from trst_n.
set_max_delay 1000.0 -ignore_clock_latency -from $timer_reset -to $timer_reset_in
set_false_path -hold -from $timer_reset -to $timer_reset_in

# From trst_n the path keeps its shift budget against tclk, which bounds it in
# setup. Its hold check against clk compares two unrelated trees, so it is
# removed for this synchronizer input alone.
set_false_path -hold -from [get_ports trst_n] -to $timer_reset_in
