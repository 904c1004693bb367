#!/usr/bin/env bash
# Ring and crossing unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build/r4}/ring_tb"
mkdir -p "$out"
sources="tests/unit/ring_tb.sv rtl/dpd_ring.v rtl/dpd_cdc.v rtl/dpd_sync.v rtl/dpd_reset_sync.v
    rtl/dpd_clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v"

# Build without C++ optimization, because the build takes far longer than the run
echo "ring_tb: building in $out"
verilator --binary --timing -j 2 -Wno-fatal --top-module ring_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out" -o ring_tb $sources > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

echo "ring_tb: running"
"$out/ring_tb" | tee "$out/run.log"
grep -q "^RING PASS" "$out/run.log"

