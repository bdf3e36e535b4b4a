#!/bin/bash
# Equivalence of a layout's netlist with the RTL (eqcheck job tools/eqcheck.yaml)
# Arguments: layout database, run folder, RQ_DEPTH, synthesis stages folder. EQUIV_POINTS
# names registers to make outputs of both designs, EQUIV_STRICT=1 judges the report
# (eqcheck_judge.py) beside the exit code, and LAYOUT_EDIT names layout edits (tests/cases).
set -euo pipefail
database=$1
run=$2
depth=$3
stages=$4

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in"
mkdir -p "$run/in"

# Reference: the RTL as word-level cells, without the scan outputs that only the layout
# drives. The RTL leaves some values free (x), which the job takes as don't-care.
$SYNTH_EXE ref --top sussex_dmc -G RQ_DEPTH="$depth" \
  --lib "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  $(for macro in $SRAM_MACROS; do echo --lib "$SRAM_DIR/lib/${macro}_slow_1p08V_125C.lib"; done) \
  --remove-port scan_out --findings "$run/in/ref.findings" \
  -o "$run/in/ref.v" $RTL_FILES

# Candidate: the layout's netlist without the scan outputs
LAYOUT_DB=$(realpath "$database") NETLIST="$run/in/net.v" LAYOUT_EDIT="${LAYOUT_EDIT:-}" \
  $PNR_RUN tools/eqcheck_netlist.tcl

# Listed registers as outputs
points=""
if [ -n "${EQUIV_POINTS:-}" ]; then
  points="$run/points.txt"
  python3 tools/eqcheck_points.py "$EQUIV_POINTS" "$run/in/ref.v" "$run/in/net.v" "$points"
fi

cp "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$run/in/cells.lib"
for macro in $SRAM_MACROS; do
  cp "$SRAM_DIR/lib/${macro}_slow_1p08V_125C.lib" "$run/in/$macro.lib"
done
cp -r "$(realpath "$stages")" "$run/in/stages"
sed "s/^threads: .*/threads: $THREADS/" tools/eqcheck.yaml > "$run/job.yaml"
rm -f "$run/report.json"

cd "$run"
if [ "${EQUIV_STRICT:-0}" != 1 ]; then
  exec $EQUIV_EXE --config job.yaml
fi
status=0
$EQUIV_EXE --config job.yaml || status=$?
cd - > /dev/null
python3 tools/eqcheck_judge.py "$run/report.json" "$run/in/ref.v" "$status" $points
