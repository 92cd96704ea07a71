#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Power of a layout by group of instances
# ============================================================================

"""Sum sign-off's per-instance power (power/instances.tsv) into the clock
tree, registers, SRAMs, hold buffers and the remaining logic."""

import csv
import re
import sys

GROUPS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkinput|clkmacro_|axil_clk_delay_|axil_clk_trim)"), None),
    ("clock gates", None, re.compile(r"^ICG")),
    ("registers", None, re.compile(r"^(SDFH|DFF)")),
    ("SRAMs", None, re.compile(r"^fake")),
    ("hold buffers", re.compile(r"^hold\d+$"), None),
]


def group_of(instance, cell):
    for name, instance_pattern, cell_pattern in GROUPS:
        if instance_pattern and instance_pattern.search(instance):
            return name
        if cell_pattern and cell_pattern.search(cell):
            return name
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py power/instances.tsv")
    totals = {name: 0.0 for name, _, _ in GROUPS}
    totals["logic"] = 0.0
    counts = dict.fromkeys(totals, 0)
    try:
        with open(sys.argv[1], newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_groups: {error}")
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_groups: no total_w column in {sys.argv[1]}")
    for row in rows:
        try:
            power = float(row["total_w"])
        except (TypeError, ValueError):
            sys.exit(f"power_groups: unreadable row {row}")
        name = group_of(row["instance"], row["cell"])
        totals[name] += power
        counts[name] += 1
    total = sum(totals.values())
    print(f"{'group':<14} {'instances':>9} {'power_mw':>9} {'share':>6}")
    for name in totals:
        print(f"{name:<14} {counts[name]:>9} {totals[name] * 1e3:>9.3f} {100 * totals[name] / total:>5.1f}%")
    print(f"{'total':<14} {len(rows):>9} {total * 1e3:>9.3f}")


if __name__ == "__main__":
    main()
