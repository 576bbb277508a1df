#!/usr/bin/env bash
# usage: run_scan_flush.sh OUT_DIR NETLIST CHAIN_REPORT SHIFT_PS DATA_PIN ENABLE_PIN MODEL_LIST SIMULATOR...
# MODEL_LIST names the cell model files, one a line. SIMULATOR is the
# command that compiles and runs a source list, ending in the option that
# names the top module.
set -uo pipefail

here=$(dirname "$0")
out=$1
netlist=$2
report=$3
shift_ps=$4
data_pin=$5
enable_pin=$6
models=$7
shift 7
if [ $# -eq 0 ]; then
    echo "scan_flush: no simulator command given"
    exit 2
fi
for file in "$netlist" "$report" "$models"; do
    [ -s "$file" ] || { echo "scan_flush: $file is missing"; exit 2; }
done
mkdir -p "$out"
status=0

# chains as the netlist wires them, held to the stitching report
mapfile -t model_files < "$models"
python3 "$here/scan_chains.py" --netlist "$netlist" --report "$report" --data-pin "$data_pin" \
    --enable-pin "$enable_pin" --out "$out/chains.txt" "${model_files[@]}" > "$out/chains.log" 2>&1 || status=1
cat "$out/chains.log"
if [ "$(wc -l < "$out/chains.txt" 2>/dev/null || echo 0)" -ne 8 ]; then
    echo "scan_flush: FAIL, the chain list is incomplete"
    exit 1
fi

# flush a pattern through every chain
{
    echo "$here/teq_scan_flush_tb.sv"
    echo "$netlist"
    sed 's/^/-v /' "$models"
} > "$out/sources.f"
plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3 }' "$out/chains.txt")
timeout 1800 "$@" teq_scan_flush_tb -f "$out/sources.f" $plusargs +shift_ps=$shift_ps > "$out/flush.log" 2>&1
code=$?
grep "^scan_flush: " "$out/flush.log"
if [ $code -ne 0 ] || ! grep -q "^scan_flush: PASS" "$out/flush.log"; then
    status=1
    echo "scan_flush: FAIL (exit $code, $out/flush.log)"
    [ $code -eq 124 ] && echo "scan_flush: timed out"
    grep -iE "error" "$out/flush.log" | head -5
fi
exit $status
