#!/usr/bin/env bash
# Scan shift simulation through every chain of the assembled unit.
# usage: [SCAN_STAGE=5_place|9_final] scripts/scan_shift.sh TOP_DIR SLICE_DIR OUT_DIR
# Each level's directory holds its scan-stitched database and scan_chains.txt.
set -euo pipefail

top_dir=$1
slice_dir=$2
out=$3
threads=${SCAN_THREADS:-4}
stage=${SCAN_STAGE:-5_place}
mkdir -p "$out"

# Netlists of both levels, without tap and fill cells
for level in top slice; do
    dir=${level}_dir
    database=${!dir}/$stage.odb
    test -s "$database" || { echo "SCAN FAIL missing $database"; exit 1; }
    test -s "${!dir}/scan_chains.txt" || { echo "SCAN FAIL missing ${!dir}/scan_chains.txt"; exit 1; }
    cat > "$out/$level.write.tcl" <<SCRIPT
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical $out/$level.v
SCRIPT
    rm -f "$out/$level.v"
    openroad -no_init -exit -threads 1 "$out/$level.write.tcl" > "$out/$level.write.log" 2>&1
    test -s "$out/$level.v" || { echo "SCAN FAIL no netlist from $database"; exit 1; }
done

# Top chains 0 to 7 are chain j of slice s (2s + j), 8 to 12 the top's own.
lengths=""
for index in 0 1 2 3 4 5 6 7; do
    length=$(awk -F'\t' -v chain=$((index % 2)) '$1 == chain { print $3 }' "$slice_dir/scan_chains.txt")
    test -n "$length" || { echo "SCAN FAIL no slice chain $((index % 2))"; exit 1; }
    lengths="$lengths +length$index=$length"
done
for index in 8 9 10 11 12; do
    length=$(awk -F'\t' -v chain=$index '$1 == chain { print $3 }' "$top_dir/scan_chains.txt")
    test -n "$length" || { echo "SCAN FAIL no top chain $index"; exit 1; }
    lengths="$lengths +length$index=$length"
done

# Cell functions from the kit's Liberty. Yosys leaves out the clock gates,
# whose state table it cannot read, so each one used gets a latch model here.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
commands=""
for file in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib*; do
    commands="$commands read_liberty -ignore_miss_func $file;"
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
for gate in $(grep -ho 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "$out/top.v" "$out/slice.v" | sort -u); do
    cat <<MODEL
module $gate (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    reg state;
    always @(CLK or ENA or SE) if (!CLK) state = ENA | SE;
    assign GCLK = CLK & state;
endmodule
MODEL
done > "$out/clock_gates.v"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module ras_scan_shift_tb \
    -Mdir "$out/obj" "$out/cells.v" "$out/clock_gates.v" \
    rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
    "$out/slice.v" "$out/top.v" tests/scan_shift/ras_scan_shift_tb.v \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL build"; exit 1; }

"$out/obj/Vras_scan_shift_tb" $lengths > "$out/run.log" 2>&1 || true
grep "^SCAN" "$out/run.log" || tail -5 "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
