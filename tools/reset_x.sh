#!/bin/bash
# Four-state reset check in poppy, on the RTL or on a layout's netlist; fails unless RESET X PASS
# Argument: run folder. RESET_X_LAYOUT names a layout database to take the netlist from,
# and RESET_X_CASE a patch that is applied to a copy of the RTL (tests/cases).
set -u
out=$1
threads="${THREADS:-4}"
layout="${RESET_X_LAYOUT:-}"
case="${RESET_X_CASE:-}"
SIM_EXE=${SIM_EXE:-poppy}
mkdir -p "$out"
rm -rf "$out/rtl" "$out/netlist.v" "$out/sim.log"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl_files=$(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
options=""

# Design: a layout's netlist, a patched copy of the RTL, or the RTL
if [ -n "$layout" ]; then
    if [ ! -f "$layout" ]; then
        echo "reset x: FAIL, no layout $layout"
        exit 1
    fi
    if ! LAYOUT_DB="$layout" NETLIST="$out/netlist.v" $PNR_RUN flow/write_netlist.tcl > "$out/netlist.log" 2>&1; then
        grep -e 'Error' "$out/netlist.log"
        echo "reset x: FAIL, the netlist could not be written"
        exit 1
    fi
    design="$out/netlist.v"
    options="-nospecify"
    echo "reset x: netlist of $layout"
elif [ -n "$case" ]; then
    mkdir -p "$out/rtl"
    cp rtl/*.sv "$out/rtl/"
    if ! patch -p1 -d "$out" < "$case" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        echo "reset x: FAIL, $case does not apply"
        exit 1
    fi
    design=$(echo "$rtl_files" | sed "s|^rtl/|$out/rtl/|")
    echo "reset x: RTL with $case"
else
    design="$rtl_files"
    echo "reset x: RTL"
fi

{
    echo "$design"
    echo "tb/tb_reset_x.sv"
    echo "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
} > "$out/files.f"

start=$SECONDS
$SIM_EXE sim -f "$out/files.f" --top tb_reset_x $options +period_ns=$period \
    --build-threads "$threads" --threads "$threads" --cache "$out/cache" > "$out/sim.log" 2>&1
status=$?
grep -e '^resets held' -e 'samples of' -e 'unknown in' -e '^RESET X' "$out/sim.log"
echo "reset x: simulated in $((SECONDS - start)) s, exit $status"
if [ "$(grep -v -e '^\s*$' -e '^poppy: ' "$out/sim.log" | tail -1)" = "RESET X PASS" ] && [ "$status" -eq 0 ]; then
    echo "reset x: PASS"
    exit 0
fi
grep -m5 -i -e 'error' "$out/sim.log"
echo "reset x: FAIL"
exit 1
