#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Landing checks in three lanes, with a pass and fail count
# ============================================================================
set -u

LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# A failed step is recorded and its lane goes on; the count at the end
# decides.
step() {
    local lane=$1 name=$2
    shift 2
    local start=$SECONDS
    echo "=== ${name}: $*"
    if "$@"; then
        echo "=== ${name}: pass ($((SECONDS - start)) s)"
        echo "pass ${name} $((SECONDS - start))" >> "$LOG_DIR/${lane}.results"
    else
        echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
        echo "FAIL ${name} $((SECONDS - start))" >> "$LOG_DIR/${lane}.results"
    fi
}

# ----------------------------------------------------------------------------
# Lane 1: function checks of release 1.2 on the 1.1 sources
# ----------------------------------------------------------------------------

release12_function() {
    step release12-function release12-function signoff run signoff/payload_verifier_release12.toml \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci-release12-function
}

# ----------------------------------------------------------------------------
# Lane 2: function checks of release 1.0, the frozen base
# ----------------------------------------------------------------------------

base_function() {
    step base-function function signoff run signoff/payload_verifier.toml \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
    step base-function formal make prove-crc-mutant
    step base-function formal-pattern make prove-pattern-mutant
}

# ----------------------------------------------------------------------------
# Lane 3: both flows through placement, with their own checks
# ----------------------------------------------------------------------------

# The 1.1 netlist is laid out with the 1.2 flow, which is what is
# delivered; 1.0 follows.
layouts() {
    step layouts release12-place make release12-place
    step layouts release12-cells make release12-check-cells-placed
    step layouts release12-slvt make release12-slvt-placed
    step layouts release12-floorplan make release12-floorplan-placed
    step layouts release12-pins make release12-pins-placed
    step layouts release12-equivalence make release12-equivalence-placed
    step layouts release12-early make release12-early
    step layouts place make place
    step layouts cells make check-cells
    step layouts slvt make slvt-share
    step layouts floorplan make check-floorplan
    step layouts equivalence make equivalence-placed
    step layouts early make early
}

# ----------------------------------------------------------------------------
# Run and count
# ----------------------------------------------------------------------------

# The 1.1 sources feed two lanes, so they are written before the lanes start.
step sources release12-source make eco1-source > "$LOG_DIR/sources.log" 2>&1

lanes="sources release12-function base-function layouts"
for lane in release12-function base-function layouts; do
    { "${lane//-/_}"; echo "end" >> "$LOG_DIR/${lane}.results"; } > "$LOG_DIR/${lane}.log" 2>&1 &
done
wait

passed=0
failed=0
failures=""
for lane in $lanes; do
    echo "----- lane ${lane}"
    cat "$LOG_DIR/${lane}.log"
    if [ ! -s "$LOG_DIR/${lane}.results" ]; then
        failed=$((failed + 1))
        failures="${failures} ${lane}(no-results)"
        continue
    fi
    if [ "$lane" != sources ] && [ "$(tail -1 "$LOG_DIR/${lane}.results")" != end ]; then
        failed=$((failed + 1))
        failures="${failures} ${lane}(unfinished)"
    fi
    while read -r verdict name seconds; do
        if [ "$verdict" = end ]; then
            continue
        elif [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="${failures} ${name}"
        fi
    done < "$LOG_DIR/${lane}.results"
done

echo "----- steps"
cat $(for lane in $lanes; do echo "$LOG_DIR/${lane}.results"; done) 2>/dev/null | grep -v '^end$'
echo "ci: ${SECONDS} s"
[ -n "$failures" ] && echo "failed steps:${failures}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
