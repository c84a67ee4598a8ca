#!/usr/bin/env bash
# ==============================================================================
# ci_checks.sh    Checks run on every landing
# ==============================================================================
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/pifo}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff}

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
    fi
}

# Function: lock, design, bench, coverage, mutants
step function   signoff run signoff/pifo.toml --only lock,design,bench,coverage,mutants -j 4 --out $SIGNOFF_OUT/ci_function

# Flow through global placement, its own stops included
step placement  make place BUILD=$BUILD
step floorplan  make layout-check BUILD=$BUILD
step equivalence make equivalence BUILD=$BUILD NETLIST=$BUILD/placed.v

# Constraints and taps on the placed design
step early      signoff run signoff/pifo.toml --early $BUILD/placed.def --out $SIGNOFF_OUT/ci_early

# Release 1.1: the patched sources and their function
step eco-sources make eco-sources eco/design.json
step eco-function signoff run signoff/pifo_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out $SIGNOFF_OUT/ci_eco_function

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
