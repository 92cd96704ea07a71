#!/usr/bin/env python3
# ============================================================================
# eco1_scan_left_out.py
# Deliberate test bug taking the FILTER flop off its chain
# ============================================================================

import re
import sys
from pathlib import Path

FLOP = r"\\u_regs\.u_core\.filter_enable\$_DFFE_PP_"


def pin(block, name):
    found = re.search(r"\." + name + r"\(([^)]*)\)", block)
    if not found:
        sys.exit(f"eco1_scan_left_out: the FILTER flop has no {name} pin")
    return found.group(1).strip()


def main():
    path = Path(sys.argv[1])
    text = path.read_text()
    flop = re.search(r"SDFH\w+\s+" + FLOP + r"\s*\((.*?)\);", text, re.S)
    if not flop:
        sys.exit(f"eco1_scan_left_out: no FILTER flop in {path}")
    scan_in = pin(flop.group(1), "SI")
    scan_out = pin(flop.group(1), "QN")

    # The next flop takes the FILTER flop's scan input, and the FILTER
    # flop's own scan input is tied low.
    after = flop.group(0).replace(f".SI({scan_in})", ".SI(1'b0)")
    text = text.replace(flop.group(0), after)
    pattern = re.compile(r"\.SI\(" + re.escape(scan_out) + r"\)")
    if len(pattern.findall(text)) != 1:
        sys.exit(f"eco1_scan_left_out: {scan_out} does not feed exactly one scan input")
    text = pattern.sub(f".SI({scan_in})", text)
    path.write_text(text)


if __name__ == "__main__":
    main()
