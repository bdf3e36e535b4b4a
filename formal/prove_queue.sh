#!/bin/bash
# Proof of the R output queue's pointer range; fails unless every property is proved
# Argument: run folder. QUEUE_CASE names a patch that is applied to a copy of the RTL (tests/cases).
set -u
out=$1
case="${QUEUE_CASE:-}"
rm -rf "$out"
mkdir -p "$out/rtl"

# Inputs
cp rtl/*.sv "$out/rtl/"
if [ -n "$case" ]; then
    if ! patch -p1 -d "$out" < "$case" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        echo "queue proof: FAIL, $case does not apply"
        exit 1
    fi
    echo "queue proof: RTL with $case"
fi
cp "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$out/cells.lib"
cp "$SRAM_DIR/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib" "$out/sram_16.lib"
cp "$SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" "$out/sram_32.lib"
cp formal/dmc_return_queue.sv formal/return_queue.sby "$out/"

# Proof
# ABC can hang on a long TMPDIR, so it gets /tmp.
start=$SECONDS
( cd "$out" && TMPDIR=/tmp sby -f return_queue.sby ) > "$out/proof.log" 2>&1
status=$?
grep -e 'Proved output' -e 'Assert failed' -e 'failed assertion' -e 'ERROR' -e 'DONE' "$out/proof.log" | sed 's/^SBY [0-9:]* //'
echo "queue proof: $((SECONDS - start)) s, exit $status"

# Judgement
# Only a run that ends in PASS with all three assertions proved passes, so an undecided,
# timed-out or failed proof fails, as does a tool error.
proved=$(grep -c 'engine_0: Proved output' "$out/proof.log")
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/proof.log" && [ "$(cat "$out/return_queue/status" 2>/dev/null | cut -d' ' -f1)" = PASS ] && [ "$proved" -eq 3 ]; then
    echo "queue proof: PASS, pointers <= 2 and count <= 3 from reset, for all inputs"
    exit 0
fi
echo "queue proof: FAIL, $proved of 3 properties proved"
exit 1
