#!/usr/bin/env bash
# Every bench run of design.json on the RTL, with tb/ras_top_probes.sv bound in.
# usage: scripts/bench_checks.sh OUT_DIR THREADS
set -euo pipefail

out=$1
threads=$2
mkdir -p "$out"

read_design() {
    python3 -c "import json; d = json.load(open('design.json')); $1"
}
rtl=$(read_design "print(' '.join(d['files']))")
period=$(read_design "print(d['clocks'][0]['period_ns'])")
mapfile -t runs < <(read_design "print('\n'.join(d['bench']['plusargs']))")

# Registers start at random, as in gate simulation, and the checks wait for
# the first core reset.
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$threads" \
    --Mdir "$out/obj" -o bench --top-module ras_top_tb \
    tb/ras_icg_model.sv rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
    $rtl model/ras_model_pkg.sv tb/ras_top_tb.sv tb/ras_top_probes.sv \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "BENCH-CHECKS FAIL build"; exit 1; }

failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/$name.log"
    "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $run +period_ns="$period" > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name: $(grep -m1 -e "%Error" -e "BENCH FAIL" -e "^ERROR" "$log" || tail -1 "$log")"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "BENCH-CHECKS FAIL $failed of ${#runs[@]} runs"
    exit 1
fi
echo "BENCH-CHECKS PASS ${#runs[@]} runs"
