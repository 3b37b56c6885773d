# ---------------------------------------------------------------------------
# pdwc_slice.toml    Sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include = ["signoff/pdwc_slice.limits.toml", "signoff/pdwc_slice_supply.toml"]
design  = "designs/pdwc_slice.json"

[vars]
results = "build/pdwc_slice/results/asap7/pdwc_slice/base"

[files]
synth = "build/pdwc_slice/synth/pdwc_slice.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pdwc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pdwc_slice_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Each port is registered at the pin edge on both sides, and each side gets
# 36% of the period.  Shift keeps the same share of its own period.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.300]
output_ns = [0.000, 0.300]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.600]
output_ns = [0.000, 3.600]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Macros of the top, which the bench instantiates around the slice
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["out_status[2]"]
reason = "bit 2 of the line status is reserved and always reads 0"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the slice takes its reset registered from the top and has no reset synchronizer for scan mode to bypass, so the port only keeps the partition's scan interface complete"
