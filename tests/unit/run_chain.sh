#!/usr/bin/env bash
# Chain unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

out="${BUILD_DIR:-build/r4}/chain_tb"
mkdir -p "$out"

# Build without C++ optimization, because the build takes far longer than the run
echo "chain_tb: building in $out"
verilator --binary --timing -j 2 -Wno-fatal --top-module chain_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out" -o chain_tb \
    tests/unit/chain_tb.sv rtl/dpd_chain.v rtl/dpd_reset_sync.v > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

echo "chain_tb: running"
"$out/chain_tb" | tee "$out/run.log"
grep -q "^CHAIN PASS" "$out/run.log"
