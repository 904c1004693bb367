#!/bin/bash
# Floor and texture proof after a cell's last sums
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tests/formal/floor_held.sh SOURCE OUT [FAULT_PATCH]"
    echo "  SOURCE: a source copy with rtl/ and tb/models/, e.g. build/dpd_revision/src"
    exit 3
fi
here=$(cd "$(dirname "$0")" && pwd)
limit=${FLOOR_HELD_SECONDS:-600}
fault=${3:-}
units="dpd_reset_sync dpd_sync dpd_clock_gate dpd_cost_lane dpd_cost_array dpd_sram dpd_cell_accum dpd_finalizer dpd_cdc"

# Stop at a missing tool or input
for tool in sby yosys yosys-smtbmc yices-smt2 patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "floor-held: model not built, $tool is missing"
        exit 3
    fi
done
for file in $(for unit in $units; do echo "$1/rtl/$unit.v"; done) "$1/tb/models/ICGx1_ASAP7_75t_L.v" ${fault:+"$fault"}; do
    if [ ! -s "$file" ]; then
        echo "floor-held: model not built, no $file"
        exit 3
    fi
done
source=$(realpath "$1")
if [ -n "$fault" ]; then fault=$(realpath "$fault"); fi
rm -rf "$2"
mkdir -p "$2/rtl"
out=$(realpath "$2")

# Copy the units, and plant the fault if one is given
for unit in $units; do cp "$source/rtl/$unit.v" "$out/rtl/"; done
if [ -n "$fault" ]; then
    if ! patch -d "$out" -p1 -s -f --no-backup-if-mismatch < "$fault"; then
        echo "floor-held: model not built, $(basename "$fault") does not apply"
        exit 3
    fi
    echo "floor-held: planted fault $(basename "$fault" .patch)"
fi
cp "$out"/rtl/*.v "$source/tb/models/ICGx1_ASAP7_75t_L.v" "$here/free_ram.v" "$here/floor_held.sv" "$out/"

# Match the harness to the ports of this release or build
defines=""
if grep -qE '^ *input +wire +\[3:0\] +transfer_min_conf,' "$out/rtl/dpd_cdc.v"; then defines="$defines -DMIN_CONF_PORT"; fi
if grep -qE '^ *input +wire +scan_en,' "$out/rtl/dpd_finalizer.v"; then defines="$defines -DSCAN_EN_PORT"; fi
sed -e "s/@DEFINES@/$defines/" "$here/floor_held.sby" > "$out/floor_held.sby"

echo "floor-held: sources $source, gates as dpd_clock_gate with tb/models/ICGx1_ASAP7_75t_L.v, defines:${defines:- none}"
echo "floor-held: scope: core reset synchronizer, cost array with its lanes, cell accumulator, finalizer, crossing"
echo "floor-held: scan_en held at 0; core reset asserted at the pin and after the synchronizer up to the first edge;"
echo "floor-held:   descriptor stream, frame width, frame_done, status inputs, transfer bank and snapshot_ack free"
echo "floor-held:   in every step; cell-sum memories give free read data; the clock changes in every step"
echo "floor-held: property: in the cycle after a cell's last sums (sum_valid & sum_last, core reset high),"
echo "floor-held:   cfg_floor and sum_texture keep their values, with the core reset still high"

# Run the proof, or with a fault the tasks that FLOOR_HELD_TASKS names
if [ -n "$fault" ]; then tasks=${FLOOR_HELD_TASKS:-fault}; else tasks=${FLOOR_HELD_TASKS:-prove}; fi
echo "floor-held: running $tasks, at most $limit s"
start=$(date +%s)
status=0
(cd "$out" && timeout "$limit" env -u MAKEFLAGS -u MFLAGS bash -c \
    'for task; do sby -f floor_held.sby "$task"; done' tasks $tasks > sby.log 2>&1) \
    || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
    reached=$(grep -ho 'Trying induction in step [0-9]*\|Checking assertions in step [0-9]*' "$out"/floor_held_*/engine_0/logfile*.txt 2>/dev/null | tail -2 | tr '\n' ' ')
    echo "floor-held: UNDECIDED, time-out after $seconds s (last steps: ${reached:-none})"
    exit 2
fi

# Read each task's verdict
passed=0
failed=0
broken=0
for task in $tasks; do
    verdict=$(awk '{print $1}' "$out/floor_held_$task/status" 2>/dev/null)
    summary=$out/floor_held_$task/logfile.txt
    case $task:$verdict in
    prove:PASS|fault:PASS)
        depth=$(sed -n "s/^$task: depth \([0-9]*\)/\1/p" "$out/floor_held.sby")
        last=$(grep -o 'Trying induction in step [0-9]*' "$out/floor_held_$task/engine_0/logfile_induction.txt" | tail -1 | awk '{print $5}')
        if grep -q 'successful proof by k-induction' "$summary" && [ -n "$last" ]; then
            echo "floor-held: $task: proved by k-induction, induction length $((depth - last)) steps, base case $depth steps"
            passed=$((passed + 1))
        else
            echo "floor-held: $task: passed, but not by k-induction"
        fi ;;
    cover:PASS)
        grep -E 'summary: +reached cover statement' "$summary" \
            | sed -e 's/.*reached cover statement .* at floor_held\.sv:\([0-9]*\)\.[^ ]* step \([0-9]*\)/\1 \2/' \
            | while read -r line step; do
                echo "floor-held: cover: $(sed -n "${line}p" "$out/floor_held.sv" | sed -e 's/^ *//' -e 's/;$//') reached in step $step"
            done
        echo "floor-held: cover: every cover statement reached"
        passed=$((passed + 1)) ;;
    prove:FAIL|fault:FAIL)
        trace=$(grep -E 'summary: +failed assertion .* step [0-9]+' "$summary" | head -1 \
            | sed -e 's/.*failed assertion .* at \([^ ]*\) step \([0-9]*\)/\1 at step \2/')
        line=$(echo "$trace" | sed -n 's/^floor_held\.sv:\([0-9]*\)\..*/\1/p')
        check=$(sed -n "${line:-0}p" "$out/floor_held.sv" | sed -e 's/^ *//' -e 's/;$//')
        if [ -n "$trace" ] && [ -n "$check" ]; then
            echo "floor-held: $task: counterexample, $check fails at step ${trace##* } ($trace)"
            failed=$((failed + 1))
        else
            echo "floor-held: $task: failed, but names no counterexample"
        fi ;;
    cover:FAIL)
        grep -E 'Unreached cover statement' "$summary" | sed -e 's/.*Unreached cover statement at [^:]*: \([^ ]*\).*/floor-held: cover: unreached \1/'
        echo "floor-held: cover: a cover statement was not reached"
        failed=$((failed + 1)) ;;
    *:ERROR)
        grep -m 1 -E 'ERROR: ' "$summary" | sed -e 's/^SBY .*ERROR: /floor-held: /'
        echo "floor-held: $task: model not built"
        broken=$((broken + 1)) ;;
    *)
        grep -E 'summary:' "$summary" 2>/dev/null | grep -v 'Elapsed' | tail -3 | sed -e 's/^SBY .*\] /floor-held: /'
        echo "floor-held: $task: ${verdict:-no verdict}" ;;
    esac
done

count=$(echo $tasks | wc -w)
if [ "$broken" -gt 0 ]; then
    echo "floor-held: model not built after $seconds s"
    exit 3
fi
if [ "$passed" -eq "$count" ]; then
    echo "floor-held: passed in $seconds s"
    exit 0
fi
if [ "$failed" -eq "$count" ] && [ "$tasks" = cover ]; then
    echo "floor-held: cover FAILED in $seconds s"
    exit 1
fi
if [ "$failed" -eq "$count" ]; then
    echo "floor-held: NOT PROVED, counterexamples in $seconds s"
    exit 1
fi
echo "floor-held: UNDECIDED after $seconds s ($passed passed, $failed failed of $count)"
exit 2
