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

# ----------------------------------------------------------------------------
# Own-check faults
# ----------------------------------------------------------------------------

# Each check runs on the copied build by its script, or by make with the
# layout files it reads given under -o, so that a damaged layout file is
# never remade.

[[fault]]
name    = "unapproved_cell"
build   = "python3 tests/faults/layout_faults.py unapproved build/layout/payload_verifier.def"
command = "tclsh scripts/check_cells.tcl build/cells/approved.txt build/layout/payload_verifier.def"
says    = "use cells outside the approved list"
needs   = ["build/layout/payload_verifier.def"]

[[fault]]
name    = "slvt_heavy"
build   = "python3 tests/faults/layout_faults.py slvt build/layout/payload_verifier.def"
command = "tclsh scripts/slvt_share.tcl build/layout/payload_verifier.def"
says    = "slvt_share: FAIL"
needs   = ["build/layout/payload_verifier.def"]

[[fault]]
name    = "misplaced_floorplan"
build   = "python3 tests/faults/layout_faults.py misplace build/layout/3_place.def"
command = "make check-floorplan -o build/layout/2_floorplan.def -o build/layout/3_place.def"
says    = "check_floorplan: FAIL, 3 findings"
needs   = ["build/layout/2_floorplan.def", "build/layout/3_place.def"]

[[fault]]
name    = "late_macro_clock"
build   = "python3 tests/faults/layout_faults.py late_clock build/layout/payload_verifier.def"
command = "make check-clocks -o build/layout/payload_verifier.def"
says    = "a macro clock pin"
needs   = ["build/layout/payload_verifier.def", "build/orfs/results/asap7/payload_verifier/base/6_final.spef"]

[[fault]]
name    = "unclocked_macro"
build   = "python3 tests/faults/layout_faults.py unclocked build/layout/payload_verifier.def"
command = "make check-clocks -o build/layout/payload_verifier.def"
says    = "has no clock latency"
needs   = ["build/layout/payload_verifier.def", "build/orfs/results/asap7/payload_verifier/base/6_final.spef"]

[[fault]]
name    = "broken_scan_chain"
build   = "python3 tests/faults/break_scan_chain.py cut build/layout/payload_verifier.v build/layout/payload_verifier.v"
command = "make scan-sim THREADS=4 SCAN_NETLIST=build/layout/payload_verifier.v -o build/layout/payload_verifier.v"
says    = "no scan input or output is reached"
needs   = ["build/layout/payload_verifier.v"]

[[fault]]
name    = "unreset_head_valid"
build   = "patch -p1 --no-backup-if-mismatch < tests/faults/unreset_head_valid.patch"
command = "make xcheck THREADS=4"
says    = "evt_valid unknown in"

[[fault]]
name    = "eco_router_marker"
build   = "bash tests/faults/eco_router_marker.sh"
command = "python3 scripts/eco_trial_check.py build/orfs/logs/asap7/payload_verifier/eco_trial/5_4_plant.log build/orfs/logs/asap7/payload_verifier/eco_trial/5_4_eco.log build/orfs/reports/asap7/payload_verifier/eco_trial/5_4_eco_drc.rpt"
says    = "eco_trial: FAIL, router markers left"

[[fault]]
name    = "crc_proof_bad_mutant"
build   = "cp tests/cases/crc_direct_any_context.patch tests/cases/crc_stage0_valid_stuck.patch"
command = "make prove-crc-mutant"
says    = "FAIL miter: difference at the ports"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/payload_verifier.lef"
built     = "build/views/payload_verifier.lef"

[[rebuilt]]
committed = "views/payload_verifier_SS.lib"
built     = "build/views/payload_verifier_SS.lib"

[[rebuilt]]
committed = "views/payload_verifier_FF.lib"
built     = "build/views/payload_verifier_FF.lib"

[[rebuilt]]
committed = "views/payload_verifier_shift_SS.lib"
built     = "build/views/payload_verifier_shift_SS.lib"

[[rebuilt]]
committed = "views/payload_verifier_shift_FF.lib"
built     = "build/views/payload_verifier_shift_FF.lib"

# ----------------------------------------------------------------------------
# View faults
# ----------------------------------------------------------------------------

[[fault]]
name    = "lef_pin_off_grid"
build   = "python3 tests/faults/lef_pin_off_grid.py"
command = "make --no-print-directory check-lef"
says    = "on M5 is off the routing grid"
needs   = ["build/views/payload_verifier.lef", "build/views/payload_verifier.gds", "build/views/payload_verifier.def"]

[[fault]]
name    = "lef_open_layer"
build   = "python3 tests/faults/lef_open_layer.py"
command = "make --no-print-directory check-lef"
says    = "M3 is open over"
needs   = ["build/views/payload_verifier.lef", "build/views/payload_verifier.gds", "build/views/payload_verifier.def"]

[[fault]]
name    = "model_slow_output"
build   = "python3 tests/faults/model_slow_output.py"
command = "make --no-print-directory check-model"
says    = "FAIL evt_valid latest"
needs   = [
    "build/views/payload_verifier.v",
    "build/views/payload_verifier_func.sdc",
    "build/views/payload_verifier_shift.sdc",
    "build/views/payload_verifier_SS.lib",
    "build/views/payload_verifier_FF.lib",
    "build/views/payload_verifier_shift_SS.lib",
    "build/views/payload_verifier_shift_FF.lib",
    "build/checks/views/func_SS.tsv",
    "build/checks/views/func_FF.tsv",
    "build/checks/views/shift_SS.tsv",
    "build/checks/views/shift_FF.tsv",
]
