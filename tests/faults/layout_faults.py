#!/usr/bin/env python3
# ============================================================================
# layout_faults.py
# Deliberate test bugs planted in a built DEF
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+(\\\S+|\S+)\s+)(\S+)(\s.*)$", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"no {name} section")
    return start.end(), end + 1


def recount(text, name, added):
    return re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) + added} ;", text, count=1, flags=re.M)


def swap_master(text, instance, master):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(rf"^(\s*-\s+{re.escape(instance)}\s+)(\S+)", re.M)
    body, count = pattern.subn(lambda match: match.group(1) + master, text[start:end], count=1)
    if count != 1:
        sys.exit(f"no component {instance}")
    return text[:start] + body + text[end:]


# ----------------------------------------------------------------------------
# One cell off the approved list
# ----------------------------------------------------------------------------

# INVxp67 is on the don't-use list and shares the pins of INVx1.
def unapproved(text):
    start, end = section(text, "COMPONENTS")
    for match in COMPONENT.finditer(text, start, end):
        if match.group(3) == "INVx1_ASAP7_75t_R":
            print(f"unapproved: {match.group(2)} INVx1_ASAP7_75t_R to INVxp67_ASAP7_75t_R")
            return swap_master(text, match.group(2), "INVxp67_ASAP7_75t_R")
    sys.exit("no INVx1_ASAP7_75t_R to swap")


# ----------------------------------------------------------------------------
# SLVT share over the cap
# ----------------------------------------------------------------------------

def slvt(text, share=30.0):
    start, end = section(text, "COMPONENTS")
    logic = []
    for match in COMPONENT.finditer(text, start, end):
        flavor = FLAVOR.search(match.group(3))
        if flavor and not PHYSICAL.match(match.group(3)):
            logic.append((match, flavor.group(1)))
    already = sum(1 for _, flavor in logic if flavor == "SL")
    needed = math.ceil(share / 100 * len(logic)) - already
    swapped = [match for match, flavor in logic if flavor != "SL"][:max(needed, 0)]
    pieces, last = [], start
    for match in swapped:
        pieces += [text[last:match.start(3)], FLAVOR.sub("_ASAP7_75t_SL", match.group(3))]
        last = match.end(3)
    print(f"slvt: {len(swapped)} of {len(logic)} cells to SLVT, {already + len(swapped)} SLVT in all")
    return text[:start] + "".join(pieces) + text[last:]


# ----------------------------------------------------------------------------
# Macro orientation and pin edge
# ----------------------------------------------------------------------------

# Bank 1 of the state memory is placed N (R0) with its pins west, facing bank 0.
# Flipping it to FN turns its pins away. evt_valid moves from the east edge to
# the west one at the same height.
def misplace(text):
    macro = r"u_state.g_bank\[1\].u_bank.u_macro"
    text, count = re.subn(rf"^(\s*-\s+{re.escape(macro)}\s+\S+\s+\+\s+FIXED\s+\(\s*\d+\s+\d+\s*\)\s+)N ;",
                          r"\1FN ;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{macro} is not placed N")

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    left, right = int(die.group(1)), int(die.group(3))
    pin = re.compile(r"(^\s*-\s+evt_valid\s+\+\s+NET.*?\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\))", re.M | re.S)
    match = pin.search(text)
    if not match:
        sys.exit("no placed evt_valid pin")
    x = left + (right - int(match.group(2)))
    print(f"misplace: {macro} to FN, evt_valid from x {match.group(2)} to x {x}")
    return text[:match.start(2)] + str(x) + text[match.end(2):]


# ----------------------------------------------------------------------------
# SRAM clock pin behind a delay chain
# ----------------------------------------------------------------------------

# Bank 0 of the state memory leaves its own clock net for the end of a chain
# of buffers. The new nets have no parasitics, so the delay is the cells'.
def late_clock(text, stages=3):
    pin = r"( u_state.g_bank\[0\].u_bank.u_macro clk )"
    origin = re.search(r"^\s*-\s+u_state.g_bank\\\[0\\\].u_bank.u_macro\s+\S+\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)", text, re.M)
    if not origin:
        sys.exit("no state bank 0 macro")
    x, y = int(origin.group(1)), int(origin.group(2))

    start, end = section(text, "NETS")
    body = text[start:end]
    if body.count(pin) != 1:
        sys.exit(f"{pin} is on {body.count(pin)} nets")
    body = body.replace(pin, "( fault_clock_delay_0 A )")
    nets = []
    for stage in range(stages):
        load = f"( fault_clock_delay_{stage + 1} A )" if stage + 1 < stages else pin
        nets.append(f"    - fault_clock_delay_net_{stage} ( fault_clock_delay_{stage} Y ) {load} + USE CLOCK ;\n")
    text = text[:start] + "".join(nets) + body + text[end:]
    text = recount(text, "NETS", stages)

    start, _ = section(text, "COMPONENTS")
    cells = [f"    - fault_clock_delay_{stage} BUFx2_ASAP7_75t_R + PLACED ( {x + 540 * stage} {y} ) N ;\n"
             for stage in range(stages)]
    text = text[:start] + "".join(cells) + text[start:]
    print(f"late_clock: u_state.g_bank[0] clk behind {stages} BUFx2_ASAP7_75t_R")
    return recount(text, "COMPONENTS", stages)


# ----------------------------------------------------------------------------
# SRAM clock pin off the clock
# ----------------------------------------------------------------------------

# Bank 0 of the state memory leaves its clock net for the rst_n port's net,
# which no clock reaches.
def unclocked(text):
    pin = "( u_state.g_bank\\[0\\].u_bank.u_macro clk )"
    start, end = section(text, "NETS")
    body = text[start:end]
    if body.count(pin) != 1:
        sys.exit(f"{pin} is on {body.count(pin)} nets")
    body = body.replace(pin + " ", "", 1) if pin + " " in body else body.replace(pin, "", 1)
    port = "( PIN rst_n )"
    if body.count(port) != 1:
        sys.exit(f"{port} is on {body.count(port)} nets")
    body = body.replace(port, f"{port} {pin}", 1)
    print("unclocked: u_state.g_bank[0] clk moved to the rst_n net")
    return text[:start] + body + text[end:]


FAULTS = {"unapproved": unapproved, "slvt": slvt, "misplace": misplace, "late_clock": late_clock,
          "unclocked": unclocked}


def main():
    parser = argparse.ArgumentParser(description="Plant a fault in a DEF, in place.")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("def_file")
    args = parser.parse_args()
    path = Path(args.def_file)
    path.write_text(FAULTS[args.fault](path.read_text()))


if __name__ == "__main__":
    main()
