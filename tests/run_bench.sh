#!/usr/bin/env bash
# Build and run the top-level testbench
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build/logs"

# Read the sources, runs and core period from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t includes < <(python3 -c 'import json; print("\n".join("-I" + p for p in json.load(open("design.json"))["bench"]["inc"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Build with four compile jobs and a single-threaded model
echo "building the testbench in $build"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j 4 --threads 1 --top-module dpd_tb -Mdir "$build/obj" "${includes[@]}" \
    tb/models/*.v "${rtl[@]}" "${bench[@]}" > "$build/logs/build.log" 2>&1 || {
    tail -30 "$build/logs/build.log"
    echo "build failed"
    exit 1
}
echo "built in $(python3 -c "print(f'{$(date +%s.%N) - $start:.1f}')") s"

# Run each entry with the core period appended
failed=0
total=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/Vdpd_tb" $args +period_ns="$period" ${BENCH_EXTRA:-} > "$log" 2>&1 || true
    seconds=$(python3 -c "print(f'{$(date +%s.%N) - $start:.2f}')")
    total=$(python3 -c "print(f'{$total + $seconds:.2f}')")
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-12s %-4s %7s s  %s\n' "$name" "$result" "$seconds" "$log"
    grep -m 3 "%Error" "$log" | sed 's/^/    /' || true
done
echo "total run time $total s for ${#runs[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
