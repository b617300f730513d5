#!/usr/bin/env bash
# Landing checks: model, sign-off on the sources, the flow through placement and the placed checks.
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${CI_CORES:-12}"
flow=build/flow
results=$flow/results/ihp-sg13g2/btx/base
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass"
        passed=$((passed + 1))
    else
        echo "=== $name: FAIL"
        failed=$((failed + 1))
    fi
}

# SOURCES
step model python3 model/test_model.py
step signoff-sources signoff run signoff/btx.toml --only lock,design,bench,coverage,mutants --out build/ci/sources -j "$cores"

# FLOW THROUGH PLACEMENT
step place make place NUM_CORES="$cores" WORK_HOME="$flow"
if [ -f "$results/3_place.odb" ]; then
    step placed env PLACED_ODB="$results/3_place.odb" openroad -exit -no_init -threads "$cores" scripts/check_placed.tcl
    step floorplan make check-floorplan WORK_HOME="$flow"
    step floorplan-bad-inputs make test-check-floorplan WORK_HOME="$flow"
    step signoff-early signoff run signoff/btx.toml --early "$results/3_place.odb" --out build/ci/early -j "$cores"
else
    echo "=== no placed database: the placed checks cannot run"
    failed=$((failed + 4))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
