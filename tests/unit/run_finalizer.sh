#!/bin/sh
# Finalizer unit test at 32 and 24 shifts
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/r3}/finalizer
seed=${SEED:-1}

mkdir -p "$out"
echo "run_finalizer: building in $out"
if ! verilator --binary --timing --assert -j 2 \
    --unroll-count 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module finalizer_tb -Mdir "$out" -o finalizer_tb \
    "$rtl/dpd_finalizer.v" "$root/tests/unit/finalizer_tb.sv" >"$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "run_finalizer: build failed"
    exit 1
fi

echo "run_finalizer: running with seed $seed"
"$out/finalizer_tb" +seed="$seed"
