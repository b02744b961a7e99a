# ============================================================================
# fanworm.limits.toml  -  Fanworm-SRQ sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"

# planned 82,000 cells; the ceiling is twice that
cells = 164000

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "mgmt_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# west edge: descriptor in, placement out
[[timing.port]]
name      = ["p0_*", "p1_*", "p2_*", "p3_*"]
modes     = ["func"]
input_ns  = [0.0, 0.585]
output_ns = [0.0, 0.585]

# east edge: buffer post
[[timing.port]]
name      = ["post_*"]
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]

# east edge: CQE host write
[[timing.port]]
name      = ["cqe_*"]
modes     = ["func"]
input_ns  = [0.0, 0.495]
output_ns = [0.0, 0.495]

# north edge: register port on mgmt_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan ports while the functional clocks run
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Layers, power, throughput and latency
# ----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64  = 4.0
fakeram7_256x32 = 3.0

[[goal]]
figure = "bench_desc_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_single_queue_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_placement_latency_max"
max    = 8

# outline frozen at RTL freeze: die 360.72 x 224.64 um, 1.6:1 at 62%
[[goal]]
figure = "die_area_um2"
max    = 81035
