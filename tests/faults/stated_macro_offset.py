#!/usr/bin/env python3
# ============================================================================
# stated_macro_offset.py
# Deliberate test bug: one stated SRAM clock offset 60 ps off
# ============================================================================

# The first macro of the stated-arrival file gets 60 ps added to its
# offset, beyond the 40 ps tolerance of the clock report.
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Shift the first stated macro clock offset, in place.")
parser.add_argument("arrivals")
parser.add_argument("--shift-ps", type=float, default=60.0)
args = parser.parse_args()

lines = open(args.arrivals).read().splitlines(keepends=True)
for number, line in enumerate(lines):
    match = re.match(r"^(\s*)(\S+)(\s+)(\S+)(.*)$", line, re.S)
    if not match or match.group(2).startswith("#"):
        continue
    offset = float(match.group(4)) + args.shift_ps
    lines[number] = f"{match.group(1)}{match.group(2)}{match.group(3)}{offset:.1f}{match.group(5)}"
    open(args.arrivals, "w").write("".join(lines))
    print(f"stated_macro_offset: {match.group(2)} from {match.group(4)} to {offset:.1f} ps")
    break
else:
    sys.exit(f"no stated macro in {args.arrivals}")
