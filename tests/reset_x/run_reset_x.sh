#!/usr/bin/env bash
# usage: run_reset_x.sh OUT_DIR SOURCE_LIST CLK_PS HCLK_PS SIMULATOR...
# SIMULATOR is the command that compiles and runs a source list, ending in
# the option that names the top module.
set -uo pipefail

out=$1
sources=$2
clk_ps=$3
hclk_ps=$4
shift 4
if [ $# -eq 0 ]; then
    echo "reset_x: no simulator command given"
    exit 2
fi
[ -s "$sources" ] || { echo "reset_x: source list $sources is missing"; exit 2; }
mkdir -p "$out"

status=0
for scenario in both compute fabric; do
    log=$out/$scenario.log
    timeout 900 "$@" teq_reset_x_tb -f "$sources" +reset=$scenario +clk_ps=$clk_ps +hclk_ps=$hclk_ps > "$log" 2>&1
    code=$?

    # a run passes only with exit 0 and its own PASS line
    if [ $code -eq 0 ] && grep -q "^reset_x: $scenario: PASS" "$log"; then
        grep "^reset_x: $scenario: PASS" "$log"
    else
        status=1
        echo "reset_x: $scenario: FAIL (exit $code, $log)"
        grep -E "^reset_x: $scenario: .*(unknown|ERROR|FAIL|complete|covered)|[Ee]rror" "$log" | head -12
        [ $code -eq 124 ] && echo "reset_x: $scenario: timed out"
    fi
done
exit $status
