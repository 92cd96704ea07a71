#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Landing checks with a pass and fail count
# ============================================================================
set -u

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== ${name}: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: pass"
    else
        failed=$((failed + 1))
        failures="${failures} ${name}"
        echo "=== ${name}: FAIL"
    fi
}

# Function checks on the sources
step function signoff run signoff/payload_verifier.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# Release 1.1 function checks on the patched sources
step eco1-source make eco1-source
step eco1-function signoff run signoff/payload_verifier_eco1.toml --only lock,design,bench --out build/signoff/ci-eco1-function

# Equivalence proofs of the surviving mutants
step formal make prove-crc-mutant
step formal-pattern make prove-pattern-mutant

# Flow through placement, with its own checks
step place make place
step cells make check-cells
step slvt make slvt-share
step floorplan make check-floorplan
step equivalence make equivalence-placed
step early make early

[ -n "$failures" ] && echo "failed steps:${failures}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
