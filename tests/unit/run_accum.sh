#!/bin/sh
# Cell accumulator unit test at 32 and 24 shifts, SRAM model from a random state
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/r3}/accum
seed=${SEED:-1}

mkdir -p "$out"
echo "run_accum: building in $out"
if ! verilator --binary --timing --assert -j 2 --unroll-count 4 \
    --x-assign unique --x-initial unique \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module accum_tb -Mdir "$out" -o accum_tb \
    "$rtl/dpd_cell_accum.v" "$rtl/dpd_sram.v" "$root/tb/models/fakeram7_256x256.v" \
    "$root/tests/unit/accum_tb.sv" >"$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "run_accum: build failed"
    exit 1
fi

# Start every register and SRAM word from random values
echo "run_accum: running with seed $seed"
"$out/accum_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
