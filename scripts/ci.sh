#!/usr/bin/env bash
# Landing checks, one line each, then a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log"
    fi
}

step configurations bash -c 'for name in ras_slice ras_top ras_slice_leakage ras_top_leakage; do signoff validate signoff/$name.toml || exit 1; done'
step top-function signoff run signoff/ras_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_top_function
step slice-function signoff run signoff/ras_slice.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_slice_function
step slice-flow make ci-flow FLOW_THREADS="$threads"
step slice-early signoff run signoff/ras_slice.toml --early build/ras_slice/r1/5_1_global.odb -j "$threads" --out build/signoff/ci_slice_early
step top-synth make top-synth FLOW_THREADS="$threads"
step top-early signoff run signoff/ras_top.toml --early build/ras_top/r1/1_synth.v -j "$threads" --out build/signoff/ci_top_early
step bench-checks make bench-checks FLOW_THREADS="$threads"
step formal make formal
step formal-bad make formal-bad
step four-state make four-state
step four-state-bad make four-state-bad

echo "$passed passed, $failed failed"
test "$failed" -eq 0
