#!/bin/sh
# Census and cost array unit test, SHIFTS = 32 and 24 side by side
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
folder="$root/build/r2/cost_tb"
jobs=2

mkdir -p "$folder"

# The clock gate model holds its enable in a latch by design, so LATCH is the one
# warning let through.
echo "run_cost: building the testbench in $folder"
if ! verilator --binary --timing --timescale 1ns/1ps \
        -Wno-LATCH \
        --top-module cost_tb --build-jobs "$jobs" --output-split 4000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Mdir "$folder" -o cost_tb \
        "$root/rtl/dpd_clock_gate.v" \
        "$root/tb/models/ICGx1_ASAP7_75t_L.v" \
        "$root/rtl/dpd_census.v" \
        "$root/rtl/dpd_cost_lane.v" \
        "$root/rtl/dpd_cost_array.v" \
        "$root/tests/unit/cost_tb.sv" > "$folder/build.log" 2>&1; then
    grep "%Error" "$folder/build.log" || tail -n 20 "$folder/build.log"
    echo "run_cost: FAIL, the testbench did not build"
    exit 1
fi

echo "run_cost: running"
status=0
"$folder/cost_tb" | tee "$folder/run.log" | grep "cost_tb\|ERROR" || status=1
if [ $status -ne 0 ] || ! tail -n 5 "$folder/run.log" | grep -q "^cost_tb: PASS"; then
    echo "run_cost: FAIL (log in $folder/run.log)"
    exit 1
fi
echo "run_cost: PASS"
