#!/bin/bash
# Sign-off of the level and its ECO: the layouts to GDS, the sign-off command, and the project's own checks
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
mkdir -p build/signoff_steps
passed=0
failed=0
open=0
failures=()
open_steps=()

# A step that returns 3 ended SIGNOFF OPEN, on rows of signoff/pending alone
step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    "$@" > "build/signoff_steps/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed"
        tail -3 "build/signoff_steps/$name.log"
    elif [ $status -eq 3 ]; then
        open=$((open + 1))
        open_steps+=("$name")
        echo "--- $name OPEN"
        tail -12 "build/signoff_steps/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED"
        tail -30 "build/signoff_steps/$name.log"
    fi
}

# Two sign-off runs side by side, each with its own log, judged by their verdict lines:
# 0 when both give SIGNOFF PASS, 3 when the rest give SIGNOFF OPEN
pair() {
    local first_log="$1" second_log="$2"
    bash -c "$3" > "$first_log" 2>&1 &
    local first=$!
    bash -c "$4" > "$second_log" 2>&1
    wait $first
    local result=0
    for log in "$first_log" "$second_log"; do
        echo "$log: $(grep -h '^SIGNOFF' "$log" | tail -1)"
        if grep -q '^SIGNOFF PASS' "$log"; then
            continue
        elif grep -q '^SIGNOFF OPEN' "$log"; then
            [ $result -eq 0 ] && result=3
        else
            result=1
        fi
    done
    return $result
}

# Layout
# Every stage reruns only where the content of its inputs changed, so a clean checkout
# builds all of them.
step layout make layout THREADS="$THREADS"

# Sign-off command
# Its supply sources are committed, so they must be those of the layout just built.
step power-sources bash -c "make power-sources POWER_SOURCES=build/power_sources.toml THREADS=$THREADS && cmp build/power_sources.toml signoff/sussex_dmc.sources.toml"

# B-stepping ECO on the routed base
# The ECO reads sign-off's extraction of the base from a run of its own, so that the
# sign-off runs of A and B can then go side by side at half the threads each.
HALF=$(( THREADS > 1 ? THREADS / 2 : 1 ))
export ECO_BASE_SIGNOFF=build/signoff/extraction
ECO_SIGNOFF=build/signoff/sussex_dmc_eco
step eco-extraction make eco-extraction THREADS="$THREADS"
step eco make eco THREADS="$THREADS"
# The masks: A's and B's DEF and GDS against the sums in eco/base.sha256
step sums make metal-check-sums
# The runs call sign-off directly, since two makes side by side would write the same
# stage keys at once.
step signoff pair build/signoff_steps/signoff-a.log build/signoff_steps/signoff-b.log \
  "signoff run signoff/sussex_dmc.toml -j $HALF --out build/signoff/sussex_dmc" \
  "signoff run signoff/sussex_dmc_eco.toml -j $HALF --out $ECO_SIGNOFF"

# Own checks
step floorplan make check-floorplan CHECK_LAYOUT=3_place THREADS="$THREADS"
step clocks make check-clocks CHECK_LAYOUT=6_final SPEF_DIR=build/signoff/sussex_dmc/parasitics THREADS="$THREADS"
step hold-buffers make check-hold-buffers CHECK_LAYOUT=6_final THREADS="$THREADS"
step trees make check-trees SPEF_DIR=build/signoff/sussex_dmc/parasitics THREADS="$THREADS"
step trees-cases make check-trees-cases THREADS="$THREADS"
step current-density make check-current-density IR_DIR=build/signoff/sussex_dmc/ir
step scan-shift make scan-shift LAYOUT=6_final
step reset-x-rtl make reset-x
step simulation-depth make sim-depth THREADS="$THREADS"
step reset-x-netlist make reset-x NETLIST_LAYOUT=6_final
step ecc-address-cases make ecc-address-cases THREADS="$THREADS"
step random-points-cases make random-points-cases
step roots-cases make roots-cases
step base-equivalence make base-equivalence THREADS="$THREADS"
step base-equivalence-cases make base-equivalence-cases THREADS="$THREADS"
step prove-queue make prove-queue
step prove-queue-cases make prove-queue-cases
step reset-crossings make reset-crossings
step reset-crossings-cases make reset-crossings-cases

# Reports and hand-off views on the sign-off run's extraction
step correlation make correlation SIGNOFF_TIMING=build/signoff/sussex_dmc/timing THREADS="$THREADS"
step report-paths make report-paths SPEF_DIR=build/signoff/sussex_dmc/parasitics THREADS="$THREADS"
step coupling make coupling-share COUPLING_DIR=build/signoff/sussex_dmc
step handoff make handoff SPEF_SIGNOFF=build/signoff/sussex_dmc/parasitics THREADS="$THREADS"
step handoff-cases make handoff-cases THREADS="$THREADS"
step views make check-views THREADS="$THREADS"
step views-cases make views-cases THREADS="$THREADS"

# Own checks of the B-stepping ECO
step eco-hold-buffers make eco-check-hold-buffers THREADS="$THREADS"
step eco-clocks make eco-check-clocks ECO_SIGNOFF="$ECO_SIGNOFF" THREADS="$THREADS"
step eco-trees make eco-check-trees ECO_SIGNOFF="$ECO_SIGNOFF" THREADS="$THREADS"
step eco-report-paths make eco-report-paths ECO_SIGNOFF="$ECO_SIGNOFF" THREADS="$THREADS"
step eco-scan-shift make eco-scan-shift
step eco-reset-x make eco-reset-x
step eco-equivalence make eco-equivalence THREADS="$THREADS"
step eco-cases make eco-cases THREADS="$THREADS"
step eco-handoff make handoff-eco ECO_SIGNOFF="$ECO_SIGNOFF" THREADS="$THREADS"
step eco-views make check-views-eco THREADS="$THREADS"

# Spares of every stage of the base and the ECO, and the check's bad edits
step spares make check-spares THREADS="$THREADS"
step spares-cases make spares-cases THREADS="$THREADS"

echo "failed steps: ${failures[*]:-none}"
echo "open steps: ${open_steps[*]:-none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
