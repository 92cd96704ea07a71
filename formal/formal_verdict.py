#!/usr/bin/env python3
# ============================================================================
# formal_verdict.py
# Verdict of a lemma or miter run from its log
# ============================================================================

import re
import sys

step, log_path = sys.argv[1:3]

try:
    with open(log_path) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"FAIL {step}: cannot read {log_path}: {error}")

# ----------------------------------------------------------------------------
# Lemmas: every sby task must end in PASS
# ----------------------------------------------------------------------------

if step == "lemmas":
    tasks = dict(re.findall(r"\[lemmas_(\w+)\] DONE \((\w+)", text))
    failed = re.findall(r"failed assertion \S+?\.\\?(\w+) at", text)
    unreached = re.findall(r"unreached cover statement \S+?\.\\?(\w+) at", text)
    for task in ("prove", "cover"):
        if task not in tasks:
            sys.exit(f"FAIL lemmas: task {task} did not finish")
    if tasks["prove"] == "PASS" and tasks["cover"] == "PASS":
        print("PASS lemmas: proved by k-induction, every cover reached")
        sys.exit(0)
    if tasks["prove"] == "UNKNOWN":
        sys.exit(f"FAIL lemmas: undecided, induction step fails on {', '.join(sorted(set(failed))) or 'an assertion'}")
    if tasks["prove"] == "FAIL":
        sys.exit(f"FAIL lemmas: counterexample from reset for {', '.join(sorted(set(failed)))}")
    sys.exit(f"FAIL lemmas: prove {tasks['prove']}, cover {tasks['cover']} {' '.join(unreached)}")

# ----------------------------------------------------------------------------
# Miter: one ABC run, bounded search then PDR
# ----------------------------------------------------------------------------

difference = re.search(r"Output \d+ of miter \"\S+\" was asserted in frame (\d+)", text)
if difference:
    sys.exit(f"FAIL miter: difference at the ports in cycle {difference.group(1)} after reset (cex.txt)")
if "Property proved." in text:
    print("PASS miter: no difference at the ports, proved by PDR")
    sys.exit(0)
sys.exit("FAIL miter: undecided (PDR budget spent or ABC stopped)")
