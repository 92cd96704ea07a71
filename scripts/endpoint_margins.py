#!/usr/bin/env python3
# ============================================================================
# endpoint_margins.py
# Endpoints near their setup or hold limit
# ============================================================================

import collections
import sys

# The sign-off timing run lists every endpoint's worst slack as
# "slack <max|min> <check> <flag> <ns> <endpoint> <startpoint>" rows.
CHECKS = {"max": {"setup", "output setup"}, "min": {"hold", "output hold"}}


def worst_slacks(facts, side):
    worst = {}
    with open(facts) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]]:
                sys.exit(f"{facts}:{number}: unparsed slack row")
            if fields[1] != side:
                continue
            endpoint, slack = fields[5], float(fields[4])
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
    if not worst:
        sys.exit(f"{facts}: no {side} slack rows")
    return worst


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: endpoint_margins.py SETUP_FACTS SETUP_MARGIN_NS HOLD_FACTS HOLD_MARGIN_NS")
    for facts, margin, side, label in ((sys.argv[1], float(sys.argv[2]), "max", "setup"),
                                       (sys.argv[3], float(sys.argv[4]), "min", "hold")):
        worst = worst_slacks(facts, side)
        near = sorted((slack, endpoint) for endpoint, slack in worst.items() if slack < margin)
        groups = collections.Counter(".".join(endpoint.split("/")[0].split(".")[:2]).split("[")[0] for _, endpoint in near)
        print(f"{label}: {len(near)} of {len(worst)} endpoints within {margin * 1000:.0f} ps "
              f"(worst {min(worst.values()) * 1000:.1f} ps) in {facts}")
        for unit, count in groups.most_common():
            print(f"  {unit:<24} {count}")
        for slack, endpoint in near[:10]:
            print(f"  {slack * 1000:7.1f} ps  {endpoint}")


if __name__ == "__main__":
    main()
