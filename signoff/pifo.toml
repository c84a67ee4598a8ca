# ==============================================================================
# pifo.toml    Sign-off configuration of the pifo block
# ==============================================================================

include = "signoff/pifo.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/pifo/synth.v"
def   = "build/pifo/final.def"
gds   = "build/pifo/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1.0/pifo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1.0/pifo_shift.sdc"]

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
