# ==============================================================================
# pifo_eco1.toml    Sign-off configuration of release 1.1, a functional ECO
# ==============================================================================

include = "signoff/pifo.limits.toml"
design  = "eco/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

# ------------------------------------------------------------------------------
# Frozen layout of release 1.0
# ------------------------------------------------------------------------------

# The logic, netlist and placement change with the patch by design, and the
# clock tree gains no sink but may see a leaf resized by the repair. Macros
# have no kind of their own: they keep their places under ports and outline.
[frozen]
start  = "build/pifo/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 changes the append and refill logic of the bucket unit on the routed 1.0 block"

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

# ------------------------------------------------------------------------------
# Throughput of the two cases that release 1.1 mends, in cycles per transfer
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_appends_enqueue_interval"
max    = 1.5

[[goal]]
figure = "bench_appends_grant_interval"
max    = 1.5

[[goal]]
figure = "bench_hot_enqueue_interval"
max    = 1.5

[[goal]]
figure = "bench_hot_grant_interval"
max    = 1.5
