#!/usr/bin/env python3
# ============================================================================
# eco_trial_check.py
# Verdict on the ECO stage's run against planted misses
# ============================================================================

import re
import sys

plant_log, eco_log, drc_report = sys.argv[1:4]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"eco_trial: FAIL, cannot read {path}: {error}")


def figures(text, code, path):
    match = re.search(rf"FLW-{code}\] .*?setup (\S+),? .*?hold (\S+)", text)
    if not match:
        sys.exit(f"eco_trial: FAIL, no FLW-{code} line in {path}")
    return float(match.group(1)), float(match.group(2))


plant_text = read(plant_log)
planted_setup, planted_hold = figures(plant_text, "0963", plant_log)
print(f"planted: setup {planted_setup:.4g}, hold {planted_hold:.4g}")
if planted_setup >= 0 and planted_hold >= 0:
    sys.exit("eco_trial: FAIL, the plant left no miss to repair")

eco_text = read(eco_log)
if "FLW-0953" not in eco_text:
    sys.exit("eco_trial: FAIL, the repair branch did not run")
match = re.search(r"FLW-0954\] after, on the router's extraction: setup (\S+) hold (\S+) slew (\d+) capacitance (\d+)",
                  eco_text)
if not match:
    sys.exit(f"eco_trial: FAIL, no FLW-0954 line in {eco_log}")
markers = len(re.findall(r"^\s*violation type", read(drc_report), re.MULTILINE))
print(f"after the ECO, on the router's extraction: setup {float(match.group(1)):.4g}, "
      f"hold {float(match.group(2)):.4g}, slew {match.group(3)}, capacitance {match.group(4)}, "
      f"router markers {markers}")
if markers:
    sys.exit("eco_trial: FAIL, router markers left")
print("eco_trial: the repair branch ran and routed clean; sign-off timing judges the result")
