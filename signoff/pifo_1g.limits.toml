# ==============================================================================
# pifo_1g.limits.toml         Kirkjufell-PIFO 1 GHz speed grade limits
# ==============================================================================

# The function of release 1.1.1 in the outline of the compact derivative,
# closed at a 1 GHz core clock. Port budgets keep their shares of the period,
# uncertainty stays absolute, and macro power scales with the clock.

kind  = "block"
kit   = "asap7"
cells = 98000               # ceiling at twice the planned 49,000 cells

[limits]
ir_drop_pct = 3.0           # static drop on each rail

[routing]
top_layer        = "M7"     # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0          # time base and reset crossings, one core period

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0        # 1 GHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "tclk"
modes          = ["func"]
period_ns      = 3.2        # 312.5 MHz timer
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0       # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = ["gnt_*"]
modes    = ["func"]
input_ns = [0.0, 0.650]     # 65% of the period

[[timing.port]]
name      = ["adv_*"]
modes     = ["func"]
output_ns = [0.0, 0.650]    # 65% of the period

[[timing.port]]
name      = ["enq_ready"]
modes     = ["func"]
output_ns = [0.0, 0.450]    # 45% of the period

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]    # enqueue inputs, 45%
output_ns = [0.0, 0.400]    # descriptor outputs, 40%

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x64     = 2.8    # 2.5 mW at 893 MHz, scaled by 1000 / 893
macro_mw.fakeregfile_128x64 = 1.68   # 1.5 mW at 893 MHz, scaled by 1000 / 893

# ------------------------------------------------------------------------------
# Throughput under the hot-spot workload, in cycles per transfer
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_enqueue_interval"
max    = 1.5

[[goal]]
figure = "bench_grant_interval"
max    = 1.5

# ------------------------------------------------------------------------------
# Throughput with one-element buckets in separate pointer-table words
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_sparse_enqueue_interval"
max    = 1.5

[[goal]]
figure = "bench_sparse_grant_interval"
max    = 1.5

# ------------------------------------------------------------------------------
# Throughput of release 1.1.1: appends behind old tails, and a hot bucket
# inside a sparse backlog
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

# ------------------------------------------------------------------------------
# Outline of the compact derivative: a 1.6:1 rectangle of at most 20,000 um2
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 20000.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.595
max    = 1.605
