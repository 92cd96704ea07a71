#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py
# Deliberate test bug disconnecting one scan flop
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Break one scan flop of a netlist.")
    parser.add_argument("fault", choices=["cut", "hold"],
                        help="cut: SI left open; hold: SE tied low")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = list(FLOP.finditer(text))
    if not flops:
        sys.exit(f"no scan flops in {args.netlist}")

    # The middle scan flop in file order is the one changed
    flop = flops[len(flops) // 2]

    pin, value = ("SI", "") if args.fault == "cut" else ("SE", "1'b0")
    connections, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()]+)\)", f".{pin}({value})", flop.group(2))
    if count != 1:
        sys.exit(f"{flop.group(1)} has no {pin} connection")

    start, end = flop.span(2)
    Path(args.output).write_text(text[:start] + connections + text[end:])
    print(f"{args.fault}: {pin} of {flop.group(1)}")


if __name__ == "__main__":
    main()
