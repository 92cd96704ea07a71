#!/usr/bin/env python3
# ============================================================================
# late_register_clock.py
# Deliberate test bug: one flop clocked late
# ============================================================================

# The first scan flop of the COMPONENTS section leaves its clock net for the
# end of a chain of buffers, as layout_faults.py late_clock does for an SRAM.
# The new nets have no parasitics, so the delay is the cells'.
import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*-\s+(\S+)\s+(SDF[HL]x\d+_ASAP7_75t_\w+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)", re.M)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"no {name} section")
    return start.end(), end + 1


def recount(text, name, added):
    return re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) + added} ;", text, count=1, flags=re.M)


parser = argparse.ArgumentParser(description="Put one flop's clock pin behind a buffer chain, in place.")
parser.add_argument("def_file")
parser.add_argument("--stages", type=int, default=4)
args = parser.parse_args()
path = Path(args.def_file)
text = path.read_text()

start, end = section(text, "COMPONENTS")
flop = FLOP.search(text, start, end)
if not flop:
    sys.exit("no placed scan flop")
instance, master, x, y = flop.group(1), flop.group(2), int(flop.group(3)), int(flop.group(4))

start, end = section(text, "NETS")
body = text[start:end]
pin = f"( {instance} CLK )"
if body.count(pin) != 1:
    sys.exit(f"{pin} is on {body.count(pin)} nets")
body = body.replace(pin, "( fault_register_delay_0 A )")
nets = []
for stage in range(args.stages):
    load = f"( fault_register_delay_{stage + 1} A )" if stage + 1 < args.stages else pin
    nets.append(f"    - fault_register_delay_net_{stage} ( fault_register_delay_{stage} Y ) {load} + USE CLOCK ;\n")
text = recount(text[:start] + "".join(nets) + body + text[end:], "NETS", args.stages)

start, _ = section(text, "COMPONENTS")
cells = [f"    - fault_register_delay_{stage} BUFx2_ASAP7_75t_R + PLACED ( {x + 540 * stage} {y} ) N ;\n"
         for stage in range(args.stages)]
text = recount(text[:start] + "".join(cells) + text[start:], "COMPONENTS", args.stages)
path.write_text(text)
print(f"late_register_clock: {instance} ({master}) CLK behind {args.stages} BUFx2_ASAP7_75t_R")
