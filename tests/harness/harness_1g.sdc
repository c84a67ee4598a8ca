# ==============================================================================
# harness_1g.sdc    Harness constraints of the 1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1000.0 [get_ports clk]
create_clock -name tclk -period 3200.0 [get_ports tclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode and derates
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports {test_mode scan_en}]

# The top's own OCV. It scales the models' delay arcs too, while their checks
# already hold the blocks' derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are sampled as data inside the blocks. The top keeps the same
# bound of one core period to their first synchronizer stage.
set_max_delay 1000.0 -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
