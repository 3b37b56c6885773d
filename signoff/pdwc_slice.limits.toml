# ---------------------------------------------------------------------------
# pdwc_slice.limits.toml    Specification limits of the slice partition
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_32x46 = 3.0 }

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

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# Outline fixed at RTL freeze: 361.152 um by 82.08 um
[[goal]]
figure = "die_area_um2"
max    = 29644
