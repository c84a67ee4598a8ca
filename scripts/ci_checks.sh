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

# The patched sources of release 1.1, which the derivative lays out too
step eco-sources make eco-sources eco/design.json

# The block and the derivative go through global placement side by side,
# while the bench runs.
mkdir -p build/ci
make place BUILD=$BUILD > build/ci/place.log 2>&1 &
place_block=$!
make compact-place > build/ci/compact_place.log 2>&1 &
place_compact=$!

# Function: lock, design, bench, coverage, mutants
step function   signoff run signoff/pifo.toml --only lock,design,bench,coverage,mutants -j 4 --out $SIGNOFF_OUT/ci_function

finished() {
    local log=$1
    wait "$2"
    local status=$?
    tail -n 5 "$log"
    return $status
}

# Flow through global placement, its own stops included
step placement  finished build/ci/place.log $place_block
step floorplan  make layout-check BUILD=$BUILD
step equivalence make equivalence BUILD=$BUILD NETLIST=$BUILD/placed.v

# Constraints and taps on the placed design
step early      signoff run signoff/pifo.toml --early $BUILD/placed.def --out $SIGNOFF_OUT/ci_early

# Release 2.1, the derivative with spares, through placement with its early check
step compact-placement finished build/ci/compact_place.log $place_compact
step compact-floorplan make compact-layout-check
step compact-reach python3 scripts/spare_reach.py --build build/compact --settings flow/settings_compact.tcl \
    --def build/compact/placed.def
step compact-equivalence make compact-equivalence NETLIST=build/compact/placed.v
step compact-early signoff run signoff/pifo_compact.toml --early build/compact/placed.def --out $SIGNOFF_OUT/ci_compact_early

# Release 1.1: the function of the patched sources
step eco-function signoff run signoff/pifo_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out $SIGNOFF_OUT/ci_eco_function

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
