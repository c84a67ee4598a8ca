# ==============================================================================
# pifo_341.toml    Sign-off configuration of release 3.4.1, the 1 GHz grade
# ==============================================================================

include = "signoff/pifo_1g.limits.toml"
design  = "grade/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------

[vars]
build = "build/compact_1g"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/1g/pifo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1g/pifo_shift.sdc"]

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
# Cases that the RTL of releases 1.5, 2.5.1 and 3.4.1 mends
# ------------------------------------------------------------------------------

# Two hot lists below the refill engine, in cycles per transfer
[[goal]]
figure = "bench_pairs_enqueue_interval_241_242"
max    = 1.5

[[goal]]
figure = "bench_pairs_grant_interval_241_242"
max    = 1.5

[[goal]]
figure = "bench_pairs_enqueue_interval_241_301"
max    = 1.5

[[goal]]
figure = "bench_pairs_grant_interval_241_301"
max    = 1.5

# Equal ranks that meet a settled head read, out of order
[[goal]]
figure = "bench_relist_races_out_of_order"
max    = 0

# Cycles to advertise eligible bucket elements behind a front array that
# holds no eligible entry, the bench's own bound
[[goal]]
figure = "bench_reach_advertise_cycles"
max    = 256

[[goal]]
figure = "bench_reach_below_advertise_cycles"
max    = 256

# Eligible elements behind buckets whose elements are not yet eligible, and
# an eligible enqueue of low rank while the window is in use, the bench's own
# bounds and the enqueue latency of the interface document
[[goal]]
figure = "bench_pass_advertise_cycles"
max    = 264

[[goal]]
figure = "bench_pass_many_advertise_cycles"
max    = 576

[[goal]]
figure = "bench_give_way_advertise_cycles"
max    = 6

# Eligible elements behind older elements of their own bucket that are not
# yet eligible, and an eligible enqueue below a bucket that the window
# reaches in its walk, the bench's own bounds
[[goal]]
figure = "bench_pass_same_advertise_cycles"
max    = 264

[[goal]]
figure = "bench_pass_same_above_advertise_cycles"
max    = 264

[[goal]]
figure = "bench_pass_same_bucket_advertise_cycles"
max    = 264

[[goal]]
figure = "bench_pass_behind_advertise_cycles"
max    = 576

[[goal]]
figure = "bench_pass_busy_behind_advertise_cycles"
max    = 1216

[[goal]]
figure = "bench_pass_below_stop_advertise_cycles"
max    = 264
