# ============================================================================
# payload_verifier.toml
# Sign-off configuration of payload_verifier
# ============================================================================

include = "signoff/payload_verifier.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

# The build folder and the layout stage can be given with -D, so that a
# routed layout can be timed ahead of its ECO.
[vars]
build  = "build"
layout = "payload_verifier"

[files]
synth = "$build/synth/xbar32/payload_verifier.v"
def   = "$build/layout/$layout.def"
gds   = "$build/layout/payload_verifier.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# The scan ports carry no functional traffic. Half a clk period keeps
# their paths timed while scan_en is low.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asynchronous at the pin and synchronized to clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
modes  = ["func"]
reason = "register reset, asynchronous at the pin and synchronized to axil_clk"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Unused register bits
[[allow]]
what = "unread_input"
names = [
    "s_axil_araddr[0]",
    "s_axil_araddr[1]",
    "s_axil_awaddr[0]",
    "s_axil_awaddr[1]",
    "s_axil_wdata[1]",
    "s_axil_wdata[2]",
    "s_axil_wdata[3]",
    "s_axil_wdata[4]",
    "s_axil_wdata[5]",
    "s_axil_wdata[6]",
    "s_axil_wdata[7]",
    "s_axil_wdata[8]",
    "s_axil_wdata[9]",
    "s_axil_wdata[10]",
    "s_axil_wdata[11]",
    "s_axil_wdata[12]",
    "s_axil_wdata[13]",
    "s_axil_wdata[14]",
    "s_axil_wdata[15]",
    "s_axil_wdata[16]",
    "s_axil_wdata[17]",
    "s_axil_wdata[18]",
    "s_axil_wdata[19]",
    "s_axil_wdata[20]",
    "s_axil_wdata[21]",
    "s_axil_wdata[22]",
    "s_axil_wdata[23]",
    "s_axil_wdata[24]",
    "s_axil_wdata[25]",
    "s_axil_wdata[26]",
    "s_axil_wdata[27]",
    "s_axil_wdata[28]",
    "s_axil_wdata[29]",
    "s_axil_wdata[30]",
    "s_axil_wdata[31]",
    "s_axil_wstrb[1]",
    "s_axil_wstrb[2]",
    "s_axil_wstrb[3]",
]
reason = "the register map ignores byte address bits 1:0, and CONTROL, the only writable register, takes bit 0 under wstrb[0] alone"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Hazards of the design review, each put back by a patch in tests/faults.
# The bench builds from the patched RTL, so no build command is needed.
# Each names the first run, in the bench's order, that the patch fails.
[[fault]]
name  = "state_bypass"
patch = "tests/faults/state_bypass.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "held_bypass"
patch = "tests/faults/held_bypass.patch"
fails = "bench:run/test=boundaries"

[[fault]]
name  = "crc_tail"
patch = "tests/faults/crc_tail.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "first_base"
patch = "tests/faults/first_base.patch"
fails = "bench:run/test=workload"

[[fault]]
name  = "no_resync"
patch = "tests/faults/no_resync.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "queue_late"
patch = "tests/faults/queue_late.patch"
fails = "bench:run/test=full_queues"

[[fault]]
name  = "ready_reg"
patch = "tests/faults/ready_reg.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name  = "starved_read"
patch = "tests/faults/starved_read.patch"
fails = "bench:run/test=full_queues"
