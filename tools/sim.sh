#!/bin/bash
# Every bench run of design.json (or DESIGN) in the four-state simulator; fails unless each ends in BENCH PASS
set -u
out="$1"
threads="${THREADS:-4}"
design="${DESIGN:-design.json}"
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
    python3 -c "import json; d = json.load(open('$design')); print('\n'.join(d['files'] + d['bench']['files']))"
    echo "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "+define+FUNCTIONAL"
    python3 -c "import json; print('\n'.join('-I' + folder for folder in json.load(open('$design'))['bench']['inc']))"
    echo "--timescale 1ns/1ps"
} > "$out/files.f"

period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
passed=0
failed=0
while read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    poppy sim -f "$out/files.f" --top tb_sussex_dmc $plusargs +period_ns=$period \
        --build-threads "$threads" --threads 2 --cache "$out/cache" > "$out/$name.log" 2>&1
    if [ "$(grep -v -e '^\s*$' -e '^poppy: ' "$out/$name.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(grep -m1 -i 'error' "$out/$name.log")"
    fi
done < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")

echo "simulation: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
