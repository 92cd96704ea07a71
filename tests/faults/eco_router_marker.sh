#!/usr/bin/env bash
# ============================================================================
# eco_router_marker.sh
# Deliberate test bug leaving a short in the ECO trial
# ============================================================================
set -eu

report=${1:-build/orfs/reports/asap7/payload_verifier/eco_trial/5_4_eco_drc.rpt}
test -f "$report"

cat >> "$report" <<'MARKER'
violation type: Short
	srcs: net:clknet_macro_93241 net:_2416_
	bbox = ( 12.4200, 20.1600 ) - ( 12.4560, 20.2320 ) on Layer M2
MARKER
echo "eco_router_marker: one short added to $report"
