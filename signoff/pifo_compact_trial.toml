# ==============================================================================
# pifo_compact_trial.toml    Sign-off of a metal-only trial on release 2.1
# ==============================================================================

include = "signoff/pifo_compact.limits.toml"
design  = "build/eco_trial/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

# The synthesis of the patched RTL serves the equivalence proof alone. The
# layout is the routed 2.1 database rewired on its spares.
[vars]
build = "build/eco_trial"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout of release 2.1
# ------------------------------------------------------------------------------

# Every cell, fill and tap stays where it stands, so that the change is in
# metal and via layers alone. The netlist changes with the rewired spares.
[frozen]
start  = "$build/base/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only fix rewires spare cells of the routed 2.1 block and keeps its base layers, pins and outline"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pifo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pifo_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan, inserted after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_time.captured"]
reason = "Gray-coded time base captured on tclk, one bit changes at a time, then two flops on clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "trst_n"]
modes  = ["func"]
reason = "reset pins sampled by two-flop synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_time.u_timer_reset.second_n"]
reason = "the synchronized timer reset enters clk on its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the pins drive the resets directly while the chains shift"
