# ==============================================================================
# settings_1g.tcl    Layout settings of the 1 GHz grade, read after the
#                    derivative's (flow/settings_compact.tcl)
# ==============================================================================

# The grade keeps the outline, macro places, pins and spare islands of the
# derivative. Only what differs stands here, in the sections of
# flow/settings.tcl.

# ------------------------------------------------------------------------------
# Placement and timing
# ------------------------------------------------------------------------------

# Every repair from placement on runs at high effort (specification section
# 22.3, trial T1). At the default effort the refill pointer walk read -2.8 ps
# on global routes with all 30 of its levels in SLVT; at high effort, sizing
# and buffering take it to +13.2 ps, with 0.5% more cell area than 2.1 there.
set repair_effort      high

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The gate of section 22.6: detailed routing starts only from global routes
# that meet setup.
set route_start_slack  0.0

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The grade's shift-mode constraints, whose reset-pin hold the ECO repairs
set eco_shift_constraints constraints/1g/pifo_shift.sdc

# At 1 GHz a shift-mode hold buffer put on a bank address took the pointer
# walk from +21.5 ps to -32.5 ps (first layout of run r26), so the nets of
# functional paths within 100 ps of setup are held during that repair.
set eco_shift_keep_slack  100.0
