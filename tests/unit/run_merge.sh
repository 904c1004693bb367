#!/bin/sh
# Window merger unit test
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/r3}/merge
seed=${SEED:-1}

mkdir -p "$out"
echo "run_merge: building in $out"
if ! verilator --binary --timing --assert -j 2 --unroll-count 4 \
    -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
    --top-module merge_tb -Mdir "$out" -o merge_tb \
    "$rtl/dpd_window_merge.v" "$root/tests/unit/merge_tb.sv" >"$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "run_merge: build failed"
    exit 1
fi

echo "run_merge: running with seed $seed"
"$out/merge_tb" +seed="$seed"
