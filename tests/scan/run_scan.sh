#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
here=tests/scan
started=$(date +%s.%N)

fail() {
    echo "run_scan: $*"
    echo "SCAN FAIL"
    exit 1
}

elapsed() {
    python3 -c "print(f'{$(date +%s.%N) - $1:.1f}')"
}

# Check the arguments and tools
[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: $here/run_scan.sh NETLIST_DEF_OR_V [CHAINS_FILE]"
input=$(realpath -e "$1" 2>/dev/null) || fail "no netlist $1"
chains=$(realpath -e "${2:-build/dpd/scan_stitch/chains.txt}" 2>/dev/null) \
    || fail "no chains file ${2:-build/dpd/scan_stitch/chains.txt}"
[ -s "$chains" ] || fail "chains file $chains is empty"
for tool in openroad yosys verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
sram_model=tb/models/fakeram7_256x256.v
[ -f "$sram_model" ] || fail "no SRAM model $sram_model"

# Name the work folder after the stage folder, or after the file if it is not dpd
stem=$(basename "${input%.*}")
[ "$stem" = dpd ] && stem=$(basename "$(dirname "$input")")
scan_build=${SCAN_BUILD:-build/scan}
work=$scan_build/run_$stem
work_path=$(realpath -m "$work")
case "$input" in
    "$work_path"/*) fail "the netlist lies inside the work folder $work" ;;
esac
case "$chains" in
    "$work_path"/*) fail "the chains file lies inside the work folder $work" ;;
esac
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
echo "run_scan: $input with $chains in $work"

# Take copies first, because the layout flow can rewrite its outputs during a run
case "$input" in
    *.def) copy=$work/input.def ;;
    *.v) copy=$work/input.v ;;
    *) fail "$input is neither a DEF nor a Verilog netlist" ;;
esac
cp "$input" "$copy" && cp "$chains" "$work/chains.txt" || fail "cannot copy the inputs"
(cd "$work" && sha256sum "$(basename "$copy")" chains.txt) | sed 's/^/run_scan: sha256 /'
input=$root/$copy
chains=$work/chains.txt

# Write the netlist from a DEF
case "$input" in
    *.def)
        echo "run_scan: writing the netlist from the DEF"
        SCAN_DEF=$input SCAN_NETLIST=$root/$work/netlist.v \
            timeout 600 openroad -exit -no_init -no_splash -threads 4 "$here/write_netlist.tcl" \
            > "$work/write_netlist.log" 2>&1 || { tail -20 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
        grep "^write_netlist:" "$work/write_netlist.log"
        netlist=$work/netlist.v
        ;;
    *)
        netlist=$input
        ;;
esac
[ -s "$netlist" ] || fail "no netlist at $netlist"

# Build the cell models from the Liberty files, simplified to shorten the build; the clock gates come from this folder
libs=()
for flavour in LVT SLVT; do
    for family in SEQ INVBUF SIMPLE AO OA; do
        found=$(ls "$lib_dir"/asap7sc7p5t_${family}_${flavour}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
        [ -n "$found" ] || fail "no $family $flavour Liberty file in $lib_dir"
        libs+=("$found")
    done
done
script=$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}")
TMPDIR=/tmp timeout 300 yosys -l "$work/cells.log" -p "$script opt -purge; write_verilog -noattr $scan_build/cells.$stem.v" \
    > /dev/null 2>&1 || fail "yosys could not read the Liberty files (see $work/cells.log)"
mv "$scan_build/cells.$stem.v" $scan_build/cells.v
skipped=$(grep -o "^Ignoring cell [^ ]*" "$work/cells.log" | awk '{print $3}')
unmodelled=$(echo "$skipped" | grep -v "^ICG" | grep -v "^$")
[ -z "$unmodelled" ] || fail "Liberty cells without a function: $unmodelled"
echo "run_scan: $(grep -c "^module" $scan_build/cells.v) cell models from ${#libs[@]} Liberty files," \
    "$(echo "$skipped" | grep -c "^ICG") clock gates from $here/asap7_icg.v"

# Check the chains against the netlist and write the testbench header
python3 "$here/prepare.py" --netlist "$netlist" --chains "$chains" \
    --models $scan_build/cells.v "$here/asap7_icg.v" "$sram_model" \
    --out-netlist "$work/dpd_scan.v" \
    --out-header "$work/scan_netlist.svh" | tee "$work/prepare.log"
prepared=${PIPESTATUS[0]}
[ "$prepared" -le 1 ] || fail "the netlist could not be prepared"

# Build the simulation with four compile jobs and a single-threaded model
echo "run_scan: building the simulation"
build_start=$(date +%s.%N)
timeout 900 verilator --binary --timing --top-module scan_tb -j 4 --threads 1 \
    --output-split 4000 --output-split-cfuncs 4000 \
    --timescale 1ns/1ps -Wno-fatal -Wno-LATCH --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -I"$work" -Mdir "$work/obj" -o scan_tb \
    $scan_build/cells.v "$here/asap7_icg.v" "$sram_model" \
    "$work/dpd_scan.v" "$here/scan_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; fail "the simulation did not build"; }
echo "run_scan: built in $(elapsed "$build_start") s, $(grep -c "^%Warning" "$work/build.log") warnings in $work/build.log"

# Refuse a net with two drivers, which the simulator resolves by statement order
! grep -m 5 "^%Warning-MULTIDRIVEN" "$work/build.log" || fail "the simulated netlist has nets with two drivers"

# Shift from a random start state
seed=${SCAN_SEED:-1}
echo "run_scan: shifting, seed $seed"
run_start=$(date +%s.%N)
timeout 600 "$work/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | tee "$work/run.log"
simulated=${PIPESTATUS[0]}
echo "run_scan: ran in $(elapsed "$run_start") s, $(elapsed "$started") s in all"

# Decide
[ "$simulated" -eq 0 ] && grep -q "^scan_tb: PASS" "$work/run.log" \
    || fail "the shift simulation failed (exit $simulated)"
[ "$prepared" -eq 0 ] || fail "the chains file and the netlist disagree"
mended=$(grep -c "^prepare: netlist problem:" "$work/prepare.log")
[ "$mended" -eq 0 ] || echo "run_scan: passed on a copy with $mended netlist problems mended, listed above"
echo "SCAN PASS"
