#!/usr/bin/env bash
# Pixel input unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/input-h}/input
seed=${SEED:-1}

if [ ! -f "$rtl/dpd_input.v" ]; then
    echo "run_input: $rtl/dpd_input.v not found"
    exit 1
fi

# Build without C++ optimization, because the build takes far longer than the run
mkdir -p "$out"
echo "run_input: building $rtl/dpd_input.v in $out"
verilator --binary --timing --assert -j 2 -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module input_tb -Mdir "$out" -o input_tb \
    "$rtl/dpd_input.v" "$root/tests/unit/input_tb.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "run_input: build failed"; exit 1; }

echo "run_input: running with seed $seed"
status=0
"$out/input_tb" +seed="$seed" | tee "$out/run.log" || status=1
if [ $status -ne 0 ] || ! grep -q '^input_tb: PASS$' "$out/run.log"; then
    echo "run_input: FAILED"
    exit 1
fi
echo "run_input: passed"
