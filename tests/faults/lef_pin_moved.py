#!/usr/bin/env python3
# ============================================================================
# lef_pin_moved.py
# Deliberate test bug: one abstract pin one track over
# ============================================================================

# The clk pin is an M5 shape on the south edge. M5 runs vertically with a
# 48 nm pitch, so the shape moves 0.048 um east, onto the next track.
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Move one pin of a LEF abstract by one track, in place.")
parser.add_argument("lef")
parser.add_argument("--pin", default="clk")
parser.add_argument("--step", type=float, default=0.048)
args = parser.parse_args()

text = open(args.lef).read()
pin = re.search(rf"^\s*PIN {re.escape(args.pin)}\n.*?END {re.escape(args.pin)}\n", text, re.S | re.M)
if not pin:
    sys.exit(f"no pin {args.pin} in {args.lef}")
moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                       lambda match: "RECT  %.3f %s %.3f %s" % (float(match.group(1)) + args.step, match.group(2),
                                                                float(match.group(3)) + args.step, match.group(4)),
                       pin.group(0))
if not count:
    sys.exit(f"pin {args.pin} has no RECT")
open(args.lef, "w").write(text[:pin.start()] + moved + text[pin.end():])
print(f"lef_pin_moved: {count} shapes of {args.pin} moved {args.step} um in x")
