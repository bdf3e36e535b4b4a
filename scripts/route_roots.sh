#!/bin/bash
# The router's DEF as sign-off reads it, each net that the extraction splits written from its driver
# route_roots.sh ROUTED_DEF OUTPUT_DEF WORK_DIR, with EXTRACTION_LEFS, TECH_LEF, EXTRACTION_RULES and THREADS set
set -e
routed="$1"
output="$2"
work="$3"
rm -rf "$work"
mkdir -p "$work"

# Extraction of the router's DEF
if ! LAYOUT_DEF="$routed" EXTRACTION_DIR="$work" CORNER_WIRE_SCALE="unscaled 1" \
    openroad -exit -no_init -no_splash -threads "${THREADS:-1}" flow/extract_corners.tcl > "$work/extract.log" 2>&1; then
    tail -20 "$work/extract.log"
    exit 1
fi

# Nets in parts, written again
python3 scripts/route_roots.py split "$work/unscaled.spef" --list "$work/split.nets"
python3 scripts/route_roots.py rewrite "$routed" --lef $EXTRACTION_LEFS --nets "$work/split.nets" --out "$work/roots.def"
python3 scripts/route_roots.py shapes "$routed" "$work/roots.def" --lef $EXTRACTION_LEFS
mv "$work/roots.def" "$output"
