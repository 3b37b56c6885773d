# ---------------------------------------------------------------------------
# pdwc.limits.toml    Specification limits of the top level
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_2048x39 = 3.0 }

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "wr_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_write_gbps"
min    = 76.8

[[goal]]
figure = "bench_max_merge_latency_cycles"
max    = 15

# Outline fixed at RTL freeze: 1016.064 um by 178.2 um
[[goal]]
figure = "die_area_um2"
max    = 181063
