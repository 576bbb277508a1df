#!/usr/bin/env bash
set -uo pipefail

# A check run on a bad input must fail and print its verdict. Passing, or
# stopping without the verdict (a crash, a missing file), fails the case.
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: reject.sh LABEL STATUS LOG VERDICT [DETAIL]" >&2
    exit 2
fi
label=$1
status=$2
log=$3
verdict=$4
detail=${5:-$4}

if [ ! -f "$log" ]; then
    echo "$label: no log $log"
    exit 1
fi

if [ "$status" -eq 0 ]; then
    echo "$label: the check passed a bad input"
    tail -20 "$log"
    exit 1
fi

if grep -E -q -- "$verdict" "$log"; then
    echo "$label: rejected as it must be"
    grep -E -m 3 -- "$detail" "$log"
    exit 0
fi

echo "$label: the check stopped without a verdict"
tail -5 "$log"
exit 1
