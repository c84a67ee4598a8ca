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

finished() {
    local log=$1
    wait "$2"
    local status=$?
    tail -n 5 "$log"
    return $status
}

# The patched sources of releases 1.5, 2.5.1 and 3.4.1
step fix-sources make fix-sources

# The block, release 1.5, the derivative and its 1 GHz grade go through
# global placement side by side, while the bench runs.
mkdir -p build/ci
make place BUILD=$BUILD > build/ci/place.log 2>&1 &
place_block=$!
make full-place > build/ci/full_place.log 2>&1 &
place_full=$!
make compact-place > build/ci/compact_place.log 2>&1 &
place_compact=$!
make grade-place > build/ci/grade_place.log 2>&1 &
place_grade=$!

# Function: lock, design, bench, coverage, mutants
signoff run signoff/pifo.toml --only lock,design,bench,coverage,mutants -j 4 --out $SIGNOFF_OUT/ci_function \
    > build/ci/function.log 2>&1 &
function_block=$!

# Flow through global placement, its own stops included
step placement  finished build/ci/place.log $place_block
step floorplan  make layout-check BUILD=$BUILD
step equivalence make equivalence BUILD=$BUILD NETLIST=$BUILD/placed.v

# The function of the patched sources, once the placements are done
step full-placement finished build/ci/full_place.log $place_full
step compact-placement finished build/ci/compact_place.log $place_compact
step grade-placement finished build/ci/grade_place.log $place_grade
signoff run signoff/pifo_251.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out $SIGNOFF_OUT/ci_fix_function > build/ci/fix_function.log 2>&1 &
function_fix=$!

# Release 1.5 in the outline of 1.0, release 2.5.1, the derivative with
# spares, and release 3.4.1, its 1 GHz grade
step full-floorplan make full-layout-check
step full-equivalence make full-equivalence NETLIST=build/full/placed.v
step compact-floorplan make compact-layout-check
step compact-reach python3 scripts/spare_reach.py --build build/compact --settings flow/settings_compact.tcl \
    --def build/compact/placed.def
step compact-equivalence make compact-equivalence NETLIST=build/compact/placed.v
step grade-floorplan make grade-layout-check
step grade-reach python3 scripts/spare_reach.py --build build/compact_1g --settings flow/settings_compact.tcl \
    --def build/compact_1g/placed.def
step grade-equivalence make grade-equivalence NETLIST=build/compact_1g/placed.v

# Constraints and taps on the placed designs, side by side
signoff run signoff/pifo.toml --early $BUILD/placed.def --out $SIGNOFF_OUT/ci_early > build/ci/early.log 2>&1 &
early_block=$!
signoff run signoff/pifo_15.toml --early build/full/placed.def --out $SIGNOFF_OUT/ci_full_early \
    > build/ci/full_early.log 2>&1 &
early_full=$!
signoff run signoff/pifo_251.toml --early build/compact/placed.def --out $SIGNOFF_OUT/ci_compact_early \
    > build/ci/compact_early.log 2>&1 &
early_compact=$!
signoff run signoff/pifo_341.toml --early build/compact_1g/placed.def --out $SIGNOFF_OUT/ci_grade_early \
    > build/ci/grade_early.log 2>&1 &
early_grade=$!
step early finished build/ci/early.log $early_block
step full-early finished build/ci/full_early.log $early_full
step compact-early finished build/ci/compact_early.log $early_compact
step grade-early finished build/ci/grade_early.log $early_grade

step function finished build/ci/function.log $function_block
step fix-function finished build/ci/fix_function.log $function_fix

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
