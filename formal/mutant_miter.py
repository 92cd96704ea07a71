# ============================================================================
# mutant_miter.py
# Unit with its lemmas, or miter against a mutant
# ============================================================================
#
# Run as: yosys -y formal/mutant_miter.py, with the settings in the
# environment (see formal/formal.mk).

import os
import re
import sys

from pyosys import libyosys as ys

top          = os.environ["MITER_TOP"]
parameters   = os.environ.get("MITER_PARAMETERS", "").split()
design_files = os.environ["MITER_DESIGN_FILES"].split()
mutant_files = os.environ.get("MITER_MUTANT_FILES", "").split()
cut_wires    = os.environ.get("MITER_CUTS", "").split()
zero_inputs  = os.environ.get("MITER_ZERO", "").split()
clock_name   = os.environ.get("MITER_CLOCK", "clk")
reset_name   = os.environ.get("MITER_RESET", "rst")
observers    = os.environ.get("MITER_OBSERVERS", "").split()
box_file     = os.environ["MITER_BOXES"]
out_prefix   = os.environ["MITER_OUT"]

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    sys.exit(f"mutant_miter: {message}")


def name(text):
    return ys.IdString(text)


def port(cell, port_name):
    return cell.getPort(name("\\" + port_name))


def is_flop(cell):
    kind = cell.type.str()
    return kind.startswith("$") and ("dff" in kind or kind == "$ff" or "dlatch" in kind)


def set_init(wire, value):
    attributes = wire.attributes
    attributes[name("\\init")] = ys.Const(value, wire.width)
    wire.attributes = attributes


def module_wire(module, wire_name):
    wire = module.wire(name("\\" + wire_name))
    if wire is None:
        fail(f"no wire {wire_name} in {module.name.str()}")
    return wire


# ----------------------------------------------------------------------------
# Gated clocks to enables
# ----------------------------------------------------------------------------

# A flop behind a clock gate becomes a flop on the free-running clock with
# the gate's ENA or SE as its enable. This is what the gate does, because
# its latch holds the enable while the clock is high.
def clock_gates_to_enables(module):
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == "\\ICGx2_ASAP7_75t_R":
            gates[port(cell, "GCLK")] = cell

    clock = ys.SigSpec(module_wire(module, clock_name))
    converted = 0
    for cell in list(module.cells_.values()):
        if not is_flop(cell):
            continue
        cell_name = cell.name.str()
        if cell.type.str() != "$dff":
            fail(f"flop {cell_name} is a {cell.type.str()}, not a plain $dff")
        if port(cell, "CLK") == clock:
            continue
        gate = gates.get(port(cell, "CLK"))
        if gate is None:
            fail(f"flop {cell_name} has a clock that is neither {clock_name} nor a clock gate")
        if port(gate, "CLK") != clock:
            fail(f"clock gate {gate.name.str()} is not on {clock_name}")
        data, state = port(cell, "D"), port(cell, "Q")
        module.remove(cell)
        enable = ys.SigSpec(module.addWire(name(f"$formal$enable${converted}"), 1))
        module.addOr(name(f"$formal$enable_or${converted}"), port(gate, "ENA"), port(gate, "SE"), enable)
        module.addDffe(name(cell_name), clock, enable, data, state)
        converted += 1

    for cell in gates.values():
        module.remove(cell)
    for cell in module.cells_.values():
        if cell.type.str().startswith("\\"):
            fail(f"cell {cell.name.str()} of {cell.type.str()} is left in the model")
    return converted


# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

# A cut wire loses its drivers and becomes an input, which the miter gives
# both copies alike. Its aliases are found through the module's
# connections, because opt_clean leaves cells on one name of a net.
def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else None


def cut(module, wire_name):
    wire = module_wire(module, wire_name)
    parent = {}

    def find(key):
        while parent.get(key, key) != key:
            key = parent[key]
        return key

    for left, right in module.connections_:
        for left_bit, right_bit in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
            left_key, right_key = bit_key(left_bit), bit_key(right_bit)
            if left_key is None or right_key is None:
                continue
            parent[find(left_key)] = find(right_key)

    net = {find((wire.name.str(), offset)) for offset in range(wire.width)}
    drivers = 0
    for cell in list(module.cells_.values()):
        for port_name, signal in list(cell.connections_.items()):
            if not cell.output(port_name):
                continue
            bits = signal.to_sigbit_vector()
            if not any(bit_key(bit) is not None and find(bit_key(bit)) in net for bit in bits):
                continue
            spare = module.addWire(name(f"$formal$cut${cell.name.str()}${port_name.str()}"), len(bits))
            rewired = ys.SigSpec()
            for offset, bit in enumerate(bits):
                if bit_key(bit) is not None and find(bit_key(bit)) in net:
                    rewired.append(ys.SigBit(spare, offset))
                else:
                    rewired.append(bit)
            cell.setPort(port_name, rewired)
            drivers += 1
    if drivers == 0:
        fail(f"cut wire {wire_name} has no driver")
    wire.port_input = True
    ys.log(f"mutant_miter: cut {wire_name} from {drivers} drivers\n")


# ----------------------------------------------------------------------------
# One copy of the unit
# ----------------------------------------------------------------------------

def elaborate(files, copy_name, checks):
    run("design -reset")
    run(f"read_verilog {box_file}")
    options = " ".join(f"-G {parameter}" for parameter in parameters)
    run(f"read_slang {options} --top {top} " + " ".join(files))
    run(f"hierarchy -top {top}")
    run("proc")
    if checks == "remove":
        run("chformal -remove")
    elif checks == "assume":
        run("chformal -assert2assume")
    run("opt_expr -mux_undef")
    run("flatten")
    run("memory")
    run("opt_expr -mux_undef")
    run("opt_clean")

    module = design.top_module()
    converted = clock_gates_to_enables(module)
    ys.log(f"mutant_miter: {converted} gated flops of {copy_name} now have enables\n")

    for wire_name in cut_wires:
        cut(module, wire_name)
    module.fixup_ports()
    run("opt_clean")
    run(f"rename {top} {copy_name}")
    run(f"design -stash {copy_name}")


def write_model():
    run("chformal -remove -cover")
    run("delete -output")
    run("flatten; async2sync; techmap; opt -fast")

    # Variable part selects read x beyond their range, which no index reaches.
    run("setundef -zero")
    run("dffunmap; aigmap; opt_clean")
    run(f"write_aiger -zinit -map {out_prefix}.aim {out_prefix}.aig")


# ----------------------------------------------------------------------------
# Design alone with its lemmas, as RTLIL for SymbiYosys
# ----------------------------------------------------------------------------

if not mutant_files:
    elaborate(design_files, "design_copy", "keep")
    run("design -reset")
    run("design -copy-from design_copy -as design_copy design_copy")
    run("hierarchy -top design_copy")
    run("check -assert")
    run("stat")
    run(f"write_rtlil {out_prefix}.il")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Miter, as AIGER for ABC
# ----------------------------------------------------------------------------

# Properties bound into the design copy are lemmas proved on the design
# alone, and hold here as assumptions. Their own flops have no twin.
elaborate(design_files, "design_copy", "assume" if observers else "remove")
elaborate(mutant_files, "mutant_copy", "remove")

run("design -reset")
run("design -copy-from design_copy -as design_copy design_copy")
run("design -copy-from mutant_copy -as mutant_copy mutant_copy")
run("miter -equiv -flatten -make_assert design_copy mutant_copy miter")
run("hierarchy -top miter")
miter = design.top_module()

# ----------------------------------------------------------------------------
# Common start
# ----------------------------------------------------------------------------

# Both copies start in one arbitrary state. In the first cycle each pair
# of twin flops shows one free value, and from then on its own. The flops
# themselves start at zero, so that twins can be proved equal in every
# cycle. Flop names of the two copies match, except for the serial number
# of memory flops. The miter names its two instances gold and gate.
def is_observer(key):
    instance = re.match(r"(?:\$driver\$)?(\w+)\.", key)
    return instance is not None and instance.group(1) in observers


def flop_copy(cell_name):
    match = re.fullmatch(r"(?:\$flatten)?\\(gold|gate)\.(.*?)(?:\$\d+)?", cell_name)
    if match is None:
        fail(f"flop {cell_name} belongs to neither copy")
    return match.group(1), match.group(2)


design_flops = {}
mutant_flops = {}
for cell in miter.cells_.values():
    if not is_flop(cell):
        continue
    copy, key = flop_copy(cell.name.str())
    if copy == "gold" and is_observer(key):
        continue
    table = design_flops if copy == "gold" else mutant_flops
    if key in table:
        fail(f"two flops named {key} in one copy")
    table[key] = cell

if set(design_flops) != set(mutant_flops):
    fail("flops differ between the copies: " + " ".join(sorted(set(design_flops) ^ set(mutant_flops))[:8]))

first_wire = miter.addWire(name("\\formal_first"), 1)
set_init(first_wire, 1)
first = ys.SigSpec(first_wire)
clock = ys.SigSpec(module_wire(miter, "in_" + clock_name))
miter.addDff(name("\\formal_first_flop"), clock, ys.SigSpec(ys.Const(0, 1)), first)

for index, key in enumerate(sorted(mutant_flops)):
    pair = (design_flops[key], mutant_flops[key])
    width = port(pair[0], "Q").size()
    if port(pair[1], "Q").size() != width:
        fail(f"flop {key} differs in width between the copies")
    start = miter.Anyseq(name(f"$formal$start_value${index}"), width)
    for side, cell in enumerate(pair):
        shown = port(cell, "Q")
        held = miter.addWire(name(f"$formal$held${index}${side}"), width)
        set_init(held, 0)
        cell.setPort(name("\\Q"), ys.SigSpec(held))
        miter.addMux(name(f"$formal$start${index}${side}"), ys.SigSpec(held), start, first, shown)

ys.log(f"mutant_miter: {len(mutant_flops)} flop pairs start alike\n")

# ----------------------------------------------------------------------------
# Assumptions
# ----------------------------------------------------------------------------

# Reset in the first cycle, and held inputs at zero throughout
reset = ys.SigSpec(module_wire(miter, "in_" + reset_name))
reset_or_later = ys.SigSpec(miter.addWire(name("\\formal_reset_first"), 1))
miter.addOr(name("$formal$reset_first"), reset, ys.SigSpec(miter.addWire(name("\\formal_later"), 1)), reset_or_later)
miter.addNot(name("$formal$later"), first, ys.SigSpec(miter.wire(name("\\formal_later"))))
miter.addAssume(name("$formal$assume_reset"), reset_or_later, ys.SigSpec(ys.Const(1, 1)))

for input_name in zero_inputs:
    held_low = ys.SigSpec(miter.addWire(name(f"\\formal_{input_name}_low"), 1))
    miter.addNot(name(f"$formal$not_{input_name}"), ys.SigSpec(module_wire(miter, "in_" + input_name)), held_low)
    miter.addAssume(name(f"$formal$assume_{input_name}"), held_low, ys.SigSpec(ys.Const(1, 1)))

miter.fixup_ports()
run("check -assert")
run("opt_clean")
run("stat")
run(f"write_rtlil {out_prefix}.il")
write_model()
