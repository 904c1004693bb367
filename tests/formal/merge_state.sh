#!/bin/bash
# Merger state-code proofs
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tests/formal/merge_state.sh SOURCE OUT [FAULT_PATCH]"
    echo "  SOURCE: a source copy with rtl/ and tb/models/, e.g. build/dpd_lowpower/src"
    exit 3
fi
here=$(cd "$(dirname "$0")" && pwd)
mutant_patch=$here/../cases/mutants/window_divide_state_stuck.patch
limit=${MERGE_STATE_SECONDS:-300}
fault=${3:-}

# Stop at a missing tool or input
for tool in sby yosys yosys-smtbmc yices-smt2 patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "merge-state: model not built, $tool is missing"
        exit 3
    fi
done
for file in "$1/rtl/dpd_window_merge.v" "$1/rtl/dpd_clock_gate.v" "$1/tb/models/ICGx1_ASAP7_75t_L.v" \
            "$mutant_patch" ${fault:+"$fault"}; do
    if [ ! -s "$file" ]; then
        echo "merge-state: model not built, no $file"
        exit 3
    fi
done
source=$(realpath "$1")
mutant_patch=$(realpath "$mutant_patch")
if [ -n "$fault" ]; then fault=$(realpath "$fault"); fi
rm -rf "$2"
mkdir -p "$2/merger" "$2/original" "$2/mutant"
out=$(realpath "$2")
cp "$source/rtl/dpd_clock_gate.v" "$source/tb/models/ICGx1_ASAP7_75t_L.v" "$out/"
cp "$here/merge_state.sby" "$here/merge_state.sv" "$here/merge_state_miter.sv" "$out/"

# Copy the merger for the miter, and for the state proof with the fault if one is given
cp "$source/rtl/dpd_window_merge.v" "$out/original/"
plant() {
    if ! patch -p2 -s -f --no-backup-if-mismatch "$1" < "$2"; then
        echo "merge-state: model not built, $(basename "$2") does not apply"
        exit 3
    fi
}
cp "$out/original/dpd_window_merge.v" "$out/merger/"
if [ -n "$fault" ]; then
    plant "$out/merger/dpd_window_merge.v" "$fault"
    echo "merge-state: planted fault $(basename "$fault" .patch) in the merger of the state proof and in the mutant"
fi

# Apply the mutant to a third copy and rename its module
cp "$out/original/dpd_window_merge.v" "$out/mutant/"
plant "$out/mutant/dpd_window_merge.v" "$mutant_patch"
if [ -n "$fault" ]; then plant "$out/mutant/dpd_window_merge.v" "$fault"; fi
sed -e 's/\bdpd_window_merge\b/dpd_window_merge_mutant/' "$out/mutant/dpd_window_merge.v" \
    > "$out/mutant/dpd_window_merge_mutant.v"
if ! grep -q '^module dpd_window_merge_mutant ' "$out/mutant/dpd_window_merge_mutant.v"; then
    echo "merge-state: model not built, the mutant module was not renamed"
    exit 3
fi

echo "merge-state: merger $source/rtl/dpd_window_merge.v, gates as dpd_clock_gate with tb/models/ICGx1_ASAP7_75t_L.v"
echo "merge-state: reset asserted up to the first clock edge, scan_en held at 0, every other input free"
echo "merge-state: state: state is one of IDLE..FINISH (0..5) after that edge"
echo "merge-state: miter: the merger and its mutant $(basename "$mutant_patch" .patch), started equal, have"
echo "merge-state:        every port and register equal after that edge, with state in 0..5 as a lemma"

# Run both proofs, or with a fault the tasks that MERGE_STATE_FAULT_TASKS names
if [ -n "$fault" ]; then tasks=${MERGE_STATE_FAULT_TASKS:-state_fault miter_fault}; else tasks="state miter"; fi
echo "merge-state: proving $tasks, at most $limit s"
start=$(date +%s)
status=0
# Run each task in its own call with the make job server hidden. With two tasks
# in one call, the second task's engine waited for a job slot that the first
# never gave back once it failed, under make -j and on a single core alike.
(cd "$out" && timeout "$limit" env -u MAKEFLAGS -u MFLAGS bash -c \
    'for task; do sby -f merge_state.sby "$task"; done' tasks $tasks > sby.log 2>&1) \
    || status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 124 ]; then
    echo "merge-state: UNDECIDED, time-out after $seconds s"
    exit 2
fi

# Read each task's verdict
proved=0
failed=0
broken=0
for task in $tasks; do
    verdict=$(awk '{print $1}' "$out/merge_state_$task/status" 2>/dev/null)
    summary=$out/merge_state_$task/logfile.txt
    case $verdict in
    PASS)
        if grep -q 'successful proof by k-induction' "$summary"; then
            echo "merge-state: $task: proved by k-induction"
            proved=$((proved + 1))
        else
            echo "merge-state: $task: passed, but not by k-induction"
        fi ;;
    FAIL)
        trace=$(grep -E 'summary: +failed assertion .* step [0-9]+' "$summary" | head -1 \
            | sed -e 's/.*failed assertion .* at \([^ ]*\) step \([0-9]*\)/\1 at step \2/')
        if [ -n "$trace" ]; then
            echo "merge-state: $task: counterexample, $trace"
            failed=$((failed + 1))
        else
            echo "merge-state: $task: failed, but names no counterexample"
        fi ;;
    ERROR)
        grep -m 1 -E 'ERROR: ' "$summary" | sed -e 's/^SBY .*ERROR: /merge-state: /'
        echo "merge-state: $task: model not built"
        broken=$((broken + 1)) ;;
    *)
        grep -E 'summary:' "$summary" 2>/dev/null | grep -v 'Elapsed' | tail -3 | sed -e 's/^SBY .*\] /merge-state: /'
        echo "merge-state: $task: ${verdict:-no verdict}" ;;
    esac
done

count=$(echo $tasks | wc -w)
if [ "$broken" -gt 0 ]; then
    echo "merge-state: model not built after $seconds s"
    exit 3
fi
if [ "$proved" -eq "$count" ]; then
    echo "merge-state: proved in $seconds s"
    exit 0
fi
if [ "$failed" -eq "$count" ]; then
    echo "merge-state: NOT PROVED, counterexamples in $seconds s"
    exit 1
fi
echo "merge-state: UNDECIDED after $seconds s ($proved proved, $failed failed of $count)"
exit 2
