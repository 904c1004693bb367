#!/usr/bin/env bash
# Input and line buffer unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/r1/linebuf
seed=1
icarus=0
negative=0

while [ $# -gt 0 ]; do
    case $1 in
        --seed) seed=$2; shift 2 ;;
        --iverilog) icarus=1; shift ;;
        --negative) negative=1; shift ;;
        *) echo "usage: $0 [--seed N] [--iverilog] [--negative]" >&2; exit 2 ;;
    esac
done

sources=(
    "$root/tb/models/ICGx1_ASAP7_75t_L.v"
    "$root/tb/models/fakeram7_256x256.v"
    "$root/rtl/dpd_clock_gate.v"
    "$root/rtl/dpd_sram.v"
    "$root/rtl/dpd_input.v"
    "$root/rtl/dpd_linebuf.v"
    "$root/tests/unit/linebuf_tb.sv"
)

mkdir -p "$out"

# Build and run in Verilator; unknown values start random, so a read of an idle SRAM shows
verilate() {
    local dir=$1
    shift
    echo "run_linebuf: building $dir"
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-LATCH -Wno-WIDTH \
        --x-assign unique --x-initial unique \
        --top-module linebuf_tb --Mdir "$dir" -o linebuf_tb "$@" > "$dir.build.log" 2>&1 \
        || { cat "$dir.build.log"; return 1; }
}

verilate "$out/verilator" "${sources[@]}"
echo "run_linebuf: running seed $seed"
status=0
"$out/verilator/linebuf_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    | tee "$out/verilator.log" || status=1
grep -q "^linebuf_tb: [0-9]* passed, 0 failed" "$out/verilator.log" || status=1

if [ $icarus -eq 1 ]; then
    # Icarus skips the concurrent assertions, so only the bench's own checks run there
    echo "run_linebuf: building for Icarus Verilog"
    iverilog -g2012 -gsupported-assertions -o "$out/icarus.vvp" -s linebuf_tb "${sources[@]}" > "$out/icarus.build.log" 2>&1 \
        || { cat "$out/icarus.build.log"; exit 1; }
    echo "run_linebuf: running in Icarus Verilog"
    vvp -n "$out/icarus.vvp" +seed="$seed" | tee "$out/icarus.log" || status=1
    grep -q "^linebuf_tb: [0-9]* passed, 0 failed" "$out/icarus.log" || status=1
fi

# Show that a line buffer whose write-data register loads while a write is on gets caught
if [ $negative -eq 1 ]; then
    mutant=$out/mutant
    mkdir -p "$mutant"
    sed 's/wire write_load  = word_pending & ~access_write & ~read_ahead;/wire write_load  = word_pending \& ~read_ahead;/' \
        "$root/rtl/dpd_linebuf.v" > "$mutant/dpd_linebuf.v"
    if cmp -s "$root/rtl/dpd_linebuf.v" "$mutant/dpd_linebuf.v"; then
        echo "run_linebuf: the negative check found nothing to change"
        exit 1
    fi
    verilate "$out/mutant_build" "${sources[@]/$root\/rtl\/dpd_linebuf.v/$mutant/dpd_linebuf.v}"
    echo "run_linebuf: running the negative check"
    if "$out/mutant_build/linebuf_tb" +seed="$seed" > "$out/mutant.log" 2>&1 \
        && grep -q "^linebuf_tb: [0-9]* passed, 0 failed" "$out/mutant.log"; then
        echo "run_linebuf: FAIL, the broken line buffer passed"
        status=1
    else
        grep -m 3 -E "write_data_hold|write data changed" "$out/mutant.log" || true
        echo "run_linebuf: the broken line buffer was caught"
    fi
fi

if [ $status -ne 0 ]; then
    echo "run_linebuf: FAILED"
    exit 1
fi
echo "run_linebuf: passed"
