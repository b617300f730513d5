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
# The bench is the locked testbench with the patches in tests/bench/ applied, in build/bench/tb.
# Both grades run the bench and the mutants at their own period; coverage follows the RTL, not the period.
step bench-source make bench-source
step cases make cases
step cases-bad-input make test-cases CHECKS_HOME=build/ci/checks
step design-files python3 scripts/compare_designs.py design.json designs/btx128.json
step signoff-sources signoff run signoff/btx.toml --only lock,design,bench,coverage,mutants --out build/ci/sources -j "$cores"
step signoff-sources-128 signoff run signoff/btx128.toml --only lock,design,bench,mutants --out build/ci/sources128 -j "$cores"
step bench-walk-bad-input make test-bench-walk CHECKS_HOME=build/ci/checks CHECK_THREADS="$cores"
step proof-seed-zero make proof-seed-zero CHECKS_HOME=build/ci/checks
step proof-seed-zero-bad-input make test-proof-seed-zero CHECKS_HOME=build/ci/checks

# FLOW THROUGH PLACEMENT
step place make place NUM_CORES="$cores" WORK_HOME="$flow"
if [ -f "$results/3_place.odb" ]; then
    step placed env PLACED_ODB="$results/3_place.odb" openroad -exit -no_init -threads "$cores" scripts/check_placed.tcl
    step floorplan make check-floorplan WORK_HOME="$flow"
    step floorplan-bad-inputs make test-check-floorplan WORK_HOME="$flow"
    step signoff-early signoff run signoff/btx.toml --early "$results/3_place.odb" --out build/ci/early -j "$cores"
    step signoff-early-128 signoff run signoff/btx128.toml --early "$results/3_place.odb" --out build/ci/early128 -j "$cores"
else
    echo "=== no placed database: the placed checks cannot run"
    failed=$((failed + 5))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
