#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state reset simulation in Icarus
# ============================================================================
# Usage: tests/reset/run.sh [RTL folder]   (default rtl)
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl="${1:-rtl}"
out=build/reset_xcheck/$(echo "$rtl" | tr / _)
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=""
for file in $files; do
    sources="$sources $rtl/$(basename "$file")"
done
iverilog -g2012 -o "$out/sim" -s reset_xcheck_tb \
    tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v $sources tests/reset/reset_xcheck_tb.v
vvp -n "$out/sim" | tee "$out/log.txt"
grep -q "RESET XCHECK PASS" "$out/log.txt" && ! grep -q "RESET XCHECK FAIL" "$out/log.txt"
