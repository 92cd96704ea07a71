#!/usr/bin/env bash
# ============================================================================
# release11_as_release12.sh
# Deliberate test bug: the 1.1 layout under the 1.2 names
# ============================================================================
set -eu

# The 1.1 ECO layout keeps the 1.0 clock trees and hold buffers, so every
# 1.2 clock and hold-buffer bound judges it as a bad input.
build=${1:-build}
from=$build/orfs/results/asap7/payload_verifier/eco1
to=$build/orfs/results/asap7/payload_verifier/release12

mkdir -p "$to"
cp "$build/layout/payload_verifier_eco1.def" "$build/layout/payload_verifier_release12.def"
cp "$build/layout/payload_verifier_eco1.v" "$build/layout/payload_verifier_release12.v"
cp "$from/6_final.spef" "$from/6_final.sdc" "$to/"
echo "release11_as_release12: the 1.1 DEF, netlist, SPEF and SDC copied to the 1.2 names under $build"
