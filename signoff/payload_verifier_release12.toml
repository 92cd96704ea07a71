# ============================================================================
# payload_verifier_release12.toml
# Sign-off configuration of release 1.2
# ============================================================================

include = "signoff/payload_verifier.limits.toml"
design = "$build/eco1/design.json"
related_clocks = [["clk", "axil_clk"]]

# Release 1.2 is a new layout of the 1.1 function, so it signs off the 1.1
# sources that make writes under the build folder (make eco1-source). The
# layout stage can be given with -D, so that the routed layout can be timed
# ahead of its ECO.
[vars]
build  = "build"
layout = "payload_verifier_release12"

[files]
synth = "$build/eco1/synth/payload_verifier.v"
def   = "$build/layout/$layout.def"
gds   = "$build/layout/payload_verifier_release12.gds"

# ----------------------------------------------------------------------------
# Frozen 1.1 abstract
# ----------------------------------------------------------------------------

# The chip has placed and routed around the 1.1 abstract and swaps the
# views without a new plan, so ports, pin shapes, their order and the
# outline stay. Placement is free.
[frozen]
start  = "$build/layout/payload_verifier_eco1.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces the 1.1 layout under the same abstract, which chip integration has placed and routed to"

# At most 4 ps of the 1.1 setup margin (+33.97 ps) may go, and cell area
# and power must come out below those of 1.1 (5,756.9 um2, 60.12 mW).
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.030

[[goal]]
figure = "cell_area_um2"
max    = 5756.8

[[goal]]
figure = "power_mw"
max    = 60.11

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
committed = "views/release_1.2/payload_verifier.lef"
built     = "build/views_release12/payload_verifier.lef"

[[rebuilt]]
committed = "views/release_1.2/payload_verifier_SS.lib"
built     = "build/views_release12/payload_verifier_SS.lib"

[[rebuilt]]
committed = "views/release_1.2/payload_verifier_FF.lib"
built     = "build/views_release12/payload_verifier_FF.lib"

[[rebuilt]]
committed = "views/release_1.2/payload_verifier_shift_SS.lib"
built     = "build/views_release12/payload_verifier_shift_SS.lib"

[[rebuilt]]
committed = "views/release_1.2/payload_verifier_shift_FF.lib"
built     = "build/views_release12/payload_verifier_shift_FF.lib"

# ----------------------------------------------------------------------------
# Faults of the 1.1 function
# ----------------------------------------------------------------------------

# Hazards of the 1.1 change, each put back by a patch of the patched copy
# under the build folder. Each names the first run, in the bench's order,
# that the patch fails.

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
name    = "release12_filter_flop_off_chain"
build   = "python3 tests/faults/eco1_scan_left_out.py build/layout/payload_verifier_release12.v"
command = "make scan-sim THREADS=4 SCAN_NETLIST=build/layout/payload_verifier_release12.v SCAN_DIR=build/checks/release12/scan -o build/layout/payload_verifier_release12.v"
says    = "scan flops are on no chain"
needs   = ["build/layout/payload_verifier_release12.v"]

# ----------------------------------------------------------------------------
# Faults of the release 1.2 own checks
# ----------------------------------------------------------------------------

# Each check runs by make on the copied build, with the layout file it
# depends on given under -o, so that a damaged file is never remade. Where
# the bad input is the 1.1 layout, the build copies it over the 1.2 files.

[[fault]]
name    = "release12_insertion_unmatched"
build   = "bash tests/faults/release11_as_release12.sh"
command = "make --no-print-directory check-clocks-release12 -o build/layout/payload_verifier_release12.def"
says    = "FAIL insertion axil_clk - clk"
needs   = [
    "build/layout/payload_verifier_eco1.def",
    "build/layout/payload_verifier_eco1.v",
    "build/orfs/results/asap7/payload_verifier/eco1/6_final.spef",
    "build/orfs/results/asap7/payload_verifier/eco1/6_final.sdc",
    "build/layout/payload_verifier_release12.def",
    "build/orfs/results/asap7/payload_verifier/release12/6_final.spef",
    "build/orfs/results/asap7/payload_verifier/release12/6_final.sdc",
]

[[fault]]
name    = "release12_late_register_clock"
build   = "python3 tests/faults/late_register_clock.py build/layout/payload_verifier_release12.def"
command = "make --no-print-directory check-clocks-release12 -o build/layout/payload_verifier_release12.def"
says    = "register arrival spread"
needs   = [
    "build/layout/payload_verifier_release12.def",
    "build/orfs/results/asap7/payload_verifier/release12/6_final.spef",
    "build/orfs/results/asap7/payload_verifier/release12/6_final.sdc",
]

[[fault]]
name    = "release12_stated_macro_offset"
build   = "python3 tests/faults/stated_macro_offset.py flow/release12/macro_clocks.tsv"
command = "make --no-print-directory check-clocks-release12 -o build/layout/payload_verifier_release12.def"
says    = "from its stated"
needs   = [
    "build/layout/payload_verifier_release12.def",
    "build/orfs/results/asap7/payload_verifier/release12/6_final.spef",
    "build/orfs/results/asap7/payload_verifier/release12/6_final.sdc",
]

[[fault]]
name    = "release12_hold_buffers_of_eco1"
build   = "bash tests/faults/release11_as_release12.sh"
command = "make --no-print-directory margins-release12 -o build/layout/payload_verifier_release12.def"
says    = "hold buffers, over 1500"
needs   = [
    "build/layout/payload_verifier_eco1.def",
    "build/layout/payload_verifier_eco1.v",
    "build/orfs/results/asap7/payload_verifier/eco1/6_final.spef",
    "build/orfs/results/asap7/payload_verifier/eco1/6_final.sdc",
    "build/layout/payload_verifier_release12.def",
]

[[fault]]
name    = "release12_lef_pin_moved"
build   = "python3 tests/faults/lef_pin_moved.py build/views_release12/payload_verifier.lef"
command = "make --no-print-directory check-lef-pins"
says    = "FAIL pin clk shapes"
needs   = ["build/views_release12/payload_verifier.lef"]

[[fault]]
name    = "release_def_byte_changed"
build   = "python3 tests/faults/def_byte_changed.py build/layout/payload_verifier.def"
command = "make --no-print-directory check-release-checksums"
says    = "build/layout/payload_verifier.def differs from its release checksum"
needs   = [
    "build/layout/payload_verifier.def",
    "build/layout/payload_verifier.v",
    "build/layout/payload_verifier_eco1.def",
    "build/layout/payload_verifier_eco1.v",
]
