# ============================================================================
# payload_verifier_eco1.toml
# Sign-off configuration of release 1.1, the ECO
# ============================================================================

include = "signoff/payload_verifier.limits.toml"
design = "$build/eco1/design.json"
related_clocks = [["clk", "axil_clk"]]

# The 1.1 sources are the committed ones with the patches of eco/ applied,
# in a copy that make writes under the build folder (make eco1-source),
# with a design description that names them from the project's root.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/payload_verifier.v"
def   = "$build/layout/payload_verifier_eco1.def"
gds   = "$build/layout/payload_verifier_eco1.gds"

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------

# Release 1.1 is an ECO on the routed 1.0 database. The chip has placed and
# routed around the 1.0 abstract, so its ports, pin shapes and their order
# and the outline must stay, and every 1.0 cell keeps its place and
# orientation so that the change stays local and the 1.0 timing holds.
[frozen]
start  = "$build/layout/payload_verifier.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed 1.0 layout, which chip integration has placed; ports, pins, outline and every 1.0 cell's place stay"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 1000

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
reason = "the register map ignores byte address bits 1:0, and CONTROL and FILTER, the only writable registers, take bit 0 under wstrb[0] alone"


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release_1.1/payload_verifier.lef"
built     = "build/views_eco1/payload_verifier.lef"

[[rebuilt]]
committed = "views/release_1.1/payload_verifier_SS.lib"
built     = "build/views_eco1/payload_verifier_SS.lib"

[[rebuilt]]
committed = "views/release_1.1/payload_verifier_FF.lib"
built     = "build/views_eco1/payload_verifier_FF.lib"

[[rebuilt]]
committed = "views/release_1.1/payload_verifier_shift_SS.lib"
built     = "build/views_eco1/payload_verifier_shift_SS.lib"

[[rebuilt]]
committed = "views/release_1.1/payload_verifier_shift_FF.lib"
built     = "build/views_eco1/payload_verifier_shift_FF.lib"

# ----------------------------------------------------------------------------
# Faults of the ECO
# ----------------------------------------------------------------------------

# Hazards of the ECO, each put back by a patch of the patched copy under
# the build folder. Each names the first run, in the bench's order, that
# the patch fails.

[[fault]]
name  = "eco1_drops_flagged"
patch = "tests/faults/eco1_drops_flagged.patch"
fails = "bench:run/test=registers,filter_registers"

[[fault]]
name  = "eco1_drops_first"
patch = "tests/faults/eco1_drops_first.patch"
fails = "bench:run/test=registers,filter_registers"

[[fault]]
name  = "eco1_never_applied"
patch = "tests/faults/eco1_never_applied.patch"
fails = "bench:run/test=registers,filter_registers"

[[fault]]
name  = "eco1_mid_path"
patch = "tests/faults/eco1_mid_path.patch"
fails = "bench:run/test=clear_time,filter_toggle"

[[fault]]
name  = "eco1_clear_changes_enable"
patch = "tests/faults/eco1_clear_changes_enable.patch"
fails = "bench:run/test=registers,filter_registers"

[[fault]]
name  = "eco1_id_revision1"
patch = "tests/faults/eco1_id_revision1.patch"
fails = "bench:run/test=workload"

[[fault]]
name    = "eco1_filter_flop_off_chain"
build   = "python3 tests/faults/eco1_scan_left_out.py build/layout/payload_verifier_eco1.v"
command = "make scan-sim THREADS=4 SCAN_NETLIST=build/layout/payload_verifier_eco1.v SCAN_DIR=build/checks/eco1/scan -o build/layout/payload_verifier_eco1.v"
says    = "scan flops are on no chain"
needs   = ["build/layout/payload_verifier_eco1.v"]
