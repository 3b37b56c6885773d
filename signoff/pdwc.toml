# ---------------------------------------------------------------------------
# pdwc.toml    Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = ["signoff/pdwc.limits.toml", "signoff/pdwc_bumps.toml"]
design  = "designs/pdwc.json"

# The timing audit behind the sdc, exceptions, clocks and constrained checks
# runs on one thread. A run of the clocks check alone took 56 minutes at
# -j 4 (R17), close to the 60-minute time-out of each tool, so every
# time-out is tripled.
patience = 3

[vars]
top_layout  = "build/pdwc/results/asap7/pdwc/base/6_final"
slice_views = "build/pdwc_slice/views"

[files]
synth = "build/pdwc/synth/pdwc.v"
def   = "$top_layout.def"
gds   = "$top_layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pdwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pdwc_shift.sdc"]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

[timing]

# Scan ports are timed in shift only.  The other ports keep their
# functional budgets in shift.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "pdwc_slice"
lef  = "$slice_views/pdwc_slice.lef"
gds  = "$slice_views/pdwc_slice.gds"
lib  = { slow = "$slice_views/pdwc_slice_SS.lib", typical = "$slice_views/pdwc_slice_TT.lib", fast = "$slice_views/pdwc_slice_FF.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Functional operation holds scan_en low, so the scan inputs that run
# straight to the slices carry nothing.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "scan inputs, held still in functional operation while scan_en is low"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "outside resets, each taken only by the first stages of the two-stage reset synchronizers of the domains it clears; the logic resets synchronously from their second stages, and the core logic from a register after its second stage, which the ready outputs take one edge earlier"

# The APB half of the link is released by the APB reset and the core reset
# together, and the core half only after the APB half.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_apb_link_sync.second_stage*"]
to     = ["u_reset.u_core_link_sync.*"]
reason = "reset of the APB half of the link, synchronized in the core domain as the reset of the core half"

# Register access: four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request*"]
reason = "request level of the four-phase handshake, synchronized in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.acknowledge*"]
reason = "acknowledge level of the four-phase handshake, synchronized in the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.write*", "u_bridge.address*", "u_bridge.write_data*"]
reason = "access held still from the request until the acknowledge, taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.response*"]
reason = "response held still while the acknowledge is high, taken in the APB domain on the synchronized acknowledge"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from   = ["u_config.irq_level*"]
reason = "level interrupt, synchronized in the APB domain"

# ---------------------------------------------------------------------------
# Unread inputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["host_meta[54]", "host_meta[55]", "host_meta[56]", "host_meta[57]", "host_meta[58]",
          "host_meta[59]", "host_meta[60]", "host_meta[61]", "host_meta[62]", "host_meta[63]"]
reason = "bits 63 to 54 of a host beat's metadata are reserved and ignored (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[31]"]
reason = "every configuration register is at most 31 bits wide, so bit 31 of APB write data is ignored"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
