# ==============================================================================
# handoff_shift.tcl    Shift mode of the timing models
# ==============================================================================

# Sourced after the shift constraints, in the model session and in both
# sessions of its check.

# Scan enable
# The constraints hold scan_en at 1, which leaves it without arcs. The models
# free it, so that the chip can time its scan enable tree against every scan
# flop, with the 4.0 ns outside the block that every port has in shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 4000 [get_ports scan_en]
set_input_delay -clock clk -min 0    [get_ports scan_en]

# Resets
# The tester holds both resets high while the chains shift, so their paths are
# cut rather than held by case analysis. The model writer drops the hold
# exception on trst_n, which names a -to pin, and with both pins held at 1 it
# read up to 3.8 ps more setup slack on enq_cfg than the flat block.
set_false_path -from [get_ports {rst_n trst_n}]
