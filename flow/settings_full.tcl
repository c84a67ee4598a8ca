# ==============================================================================
# settings_full.tcl    Layout settings of release 1.5 in the outline of 1.0
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Every pin takes its place in 1.0, so the ports, pins and pin order of 1.0
# stand as they were in the outline and macro places of 1.0.
set pin_places_file    flow/pins_1.0.txt

# The outline is the one fixed at RTL freeze from the netlist of 1.0 at the
# starting utilization of flow/settings.tcl. The netlist of the patched RTL,
# with the window, starts higher in it; the floorplan check holds the die to
# this outline and states that figure.
set frozen_outline     "release 1.0"

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Clk flops lead the timer chain, whose step into the tclk flops has its hold
# checked in shift mode alone, so as in the derivative the hold of the shift
# mode is repaired on the routed block. That repair put two hold buffers
# (125 ps) on a pointer walk path and failed setup at sign-off by 1.8 ps (run
# r29), so the nets of functional paths within 100 ps of setup are held.
set eco_shift_constraints constraints/pifo_shift.sdc
set eco_shift_keep_slack  100.0

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The models leave out the layout timer's delay for gate inputs that switch
# together, which the sign-off timer does not add, as in the compact releases.
# With it, the model at SS read 35.3 ps less setup slack on enq_cfg than the
# block, over the bound of 25 ps (run r34).
set model_joint_inputs 0
