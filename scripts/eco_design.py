#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched copy, by paths from the root
# ============================================================================
# Generated files: make writes build/eco1/design.json with this script.

import json
import os
import sys

PATH_KEYS = ("files", "inc")
BENCH_KEYS = ("files", "inc", "data")


def rebase(value, prefix):
    if value is None:
        return None
    if isinstance(value, list):
        return [os.path.normpath(os.path.join(prefix, item)) for item in value]
    return os.path.normpath(os.path.join(prefix, value))


def main():
    source, output = sys.argv[1], sys.argv[2]
    prefix = os.path.relpath(os.path.dirname(os.path.abspath(source)))
    design = json.load(open(source))
    for key in PATH_KEYS:
        design[key] = rebase(design.get(key), prefix)
    for key in BENCH_KEYS:
        design["bench"][key] = rebase(design["bench"].get(key), prefix)
    design["model"] = rebase(design.get("model"), prefix)
    text = json.dumps(design, indent=2) + "\n"
    if not os.path.exists(output) or open(output).read() != text:
        with open(output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
