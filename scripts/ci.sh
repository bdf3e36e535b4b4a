#!/bin/bash
# Checks of every landing, each run to the end, with a count of passed and failed steps
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
SIGNOFF_CHECKS="${SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage}"
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
        tail -5 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
        tail -40 "build/ci/$name.log"
    fi
}

step signoff signoff run signoff/sussex_dmc.toml --only "$SIGNOFF_CHECKS" -j "$THREADS" --out build/signoff/ci
step simulation make sim THREADS="$THREADS"
step simulation-depth make sim-depth THREADS="$THREADS"
step flow make ci-flow THREADS="$THREADS"
step equivalence make equivalence THREADS="$THREADS"
step early make early THREADS="$THREADS"
step floorplan make check-floorplan THREADS="$THREADS"
step current-density-cases make current-density-cases
step reset-crossings make reset-crossings
step reset-crossings-cases make reset-crossings-cases

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
