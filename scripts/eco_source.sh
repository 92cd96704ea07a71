#!/bin/bash
# ============================================================================
# eco_source.sh
# Writes the patched sources of an ECO release into a folder of the build
# ============================================================================
# Usage: eco_source.sh OUT PATCH...
# Copies the committed RTL, model, bench, test cases and design description
# into OUT and applies each patch there with patch -p1. A file of OUT is
# rewritten only when its content changes, so later stages that stamp by
# content see only real changes.
set -euo pipefail
out=$1; shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl model tb tests design.json "$work"/
mkdir -p "$work/doc" && cp doc/interface.rst "$work/doc/"
for patch in "$@"; do
    patch -p1 -s --no-backup-if-mismatch -d "$work" < "$patch" \
        || { echo "eco_source: $patch does not apply" >&2; exit 1; }
done
find "$work" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco_source: patch left .orig or .rej files" >&2; exit 1; }
mkdir -p "$out"
# Remove what the patched tree no longer has, then copy what changed
(cd "$out" && find . -type f) | while read -r f; do
    [ -e "$work/$f" ] || rm -f "$out/$f"
done
(cd "$work" && find . -type f) | while read -r f; do
    if ! cmp -s "$work/$f" "$out/$f"; then
        mkdir -p "$(dirname "$out/$f")"
        cp "$work/$f" "$out/$f"
    fi
done
