#!/bin/bash
# Scan shift through every chain of a layout's netlist in poppy; fails unless SCAN SHIFT PASS
# Arguments: layout database, run folder. LAYOUT_EDIT names a file of layout edits.
set -u
database=$1
out=$2
threads="${THREADS:-4}"
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/chains.txt" "$out/sim.log"

if [ ! -f "$database" ]; then
    echo "scan shift: FAIL, no layout $database"
    exit 1
fi

# Netlist and chain lengths
start=$SECONDS
if ! LAYOUT_DB="$database" NETLIST="$out/netlist.v" SCAN_CHAIN_FILE="$out/chains.txt" \
    LAYOUT_EDIT="${LAYOUT_EDIT:-}" $PNR_RUN flow/write_netlist.tcl > "$out/netlist.log" 2>&1; then
    grep -e '^Netlist:' -e 'Error' "$out/netlist.log"
    echo "scan shift: FAIL, the netlist or its chains could not be written"
    exit 1
fi
grep '^Netlist:' "$out/netlist.log"
echo "scan shift: netlist written in $((SECONDS - start)) s"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
{
    echo "$out/netlist.v"
    echo "tb/tb_scan_shift.sv"
    echo "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $cells/sg13g2_stdcell.v"
    echo "-v $cells/sg13g2_udp.v"
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
} > "$out/files.f"
lengths=$(awk '{printf "+chain%d_length=%d +chain%d_latches=%d ", $1, $2, $1, $3}' "$out/chains.txt")

# Shift
start=$SECONDS
SIM_EXE=${SIM_EXE:-poppy}
$SIM_EXE sim -f "$out/files.f" --top tb_scan_shift -nospecify $lengths +seed=1 \
    --build-threads "$threads" --threads "$threads" --cache "$out/cache" > "$out/sim.log" 2>&1
status=$?
grep -e '^chain ' -e 'cycles of' -e '^SCAN SHIFT' "$out/sim.log"
echo "scan shift: simulated in $((SECONDS - start)) s, exit $status"
if [ "$(grep -v -e '^\s*$' -e '^poppy: ' "$out/sim.log" | tail -1)" = "SCAN SHIFT PASS" ] && [ "$status" -eq 0 ]; then
    echo "scan shift: PASS"
    exit 0
fi
grep -m5 -i -e 'error' "$out/sim.log"
echo "scan shift: FAIL"
exit 1
