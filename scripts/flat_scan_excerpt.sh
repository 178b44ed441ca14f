#!/usr/bin/env bash
# Excerpt of a flat timing run and a routed scan shift run, for runs/.
# usage: scripts/flat_scan_excerpt.sh TITLE FLAT_OUT SCAN_LOG > runs/NAME.txt
set -euo pipefail
title=$1
flat_out=$2
scan_log=$3
echo "# $title"
echo "# written by scripts/flat_scan_excerpt.sh from $flat_out and $scan_log"
for run in SS_func SS_shift FF_func FF_shift; do
    echo
    grep "^port budgets" "$flat_out/$run.log" || { echo "no port budgets in $flat_out/$run.log" >&2; exit 1; }
    cat "$flat_out/$run/summary.txt"
done
echo
echo "# make scan-shift SCAN_STAGE=9_final, same databases"
grep "^SCAN " "$scan_log" || { echo "no SCAN verdict in $scan_log" >&2; exit 1; }
