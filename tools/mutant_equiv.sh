#!/bin/bash
# Mutant equivalence
set -uo pipefail

if [ $# -lt 4 ]; then
    echo "usage: tools/mutant_equiv.sh PATCH SCOPE OUT MITER [UNITS [DEFINE]]"
    echo "  SCOPE: dpd, the unit's module, or none for the miter alone; MITER: a harness in tests/formal, or none"
    exit 4
fi
root=$PWD
patch_file=$(realpath "$1")
scope=$2
out=$3
miter=$4
units=${5:-}
define=${6:-}
budget=${EQUIV_SECONDS:-120}
name=$(basename "$patch_file" .patch)
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Apply the mutant to a copy of the RTL
rm -rf "$out"
mkdir -p "$out/original" "$out/mutant"
out=$(realpath "$out")
cp rtl/*.v "$out/original/"
cp rtl/*.v "$out/mutant/"
if ! patch -s -d "$out/mutant" -p2 < "$patch_file"; then
    echo "$name: the patch does not apply"
    exit 4
fi
echo "$name: $(head -1 "$patch_file")"

# SCOPE none goes straight to the miter (a control of the miter itself)
if [ "$scope" != none ]; then

# Read the SS corner as synthesis does
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram7_256x256.lib")
lib_flags=$(printf -- '--lib %s ' "${libraries[@]}")
original_files=$(for file in "${sources[@]}"; do printf '%s/original/%s ' "$out" "$(basename "$file")"; done)
mutant_files=$(for file in "${sources[@]}"; do printf '%s/mutant/%s ' "$out" "$(basename "$file")"; done)

# eqcheck refuses links and inputs in its own folder, so the job runs in equiv with its inputs in equiv/in
work=$out/equiv
mkdir -p "$work/in" "$work/out"
cd "$work"
echo "$name: reference of the original $scope, netlist of the mutant"
# shellcheck disable=SC2086
gatesyn ref --top "$scope" $lib_flags --findings in/ref.findings -o in/ref.v $original_files > in/ref.log 2>&1 \
    || { tail -5 in/ref.log; echo "$name: no reference"; exit 4; }
# shellcheck disable=SC2086
gatesyn --top "$scope" $lib_flags --threads 4 --same-polarity --provable --stages in/stages \
    -o in/net.v $mutant_files > in/net.log 2>&1 \
    || { tail -5 in/net.log; echo "$name: no netlist"; exit 4; }

if [ "$scope" = dpd ]; then
    clocks="['core_clk', 'ring_clk']"
    resets="{core_rst_n: 0, chain_rst_n: 0, ring_rst_n: 0}"
else
    clocks="['clk']"
    resets="{rst_n: 0}"
fi
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
    golden_x=dont_care
else
    golden_x=free
fi

# Compare after the reset, for all inputs
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$scope'
verilog_design2_top: '$scope'
liberty_files: [$(printf "'%s'," "${libraries[@]}" | sed -e 's/,$//')]
mode: reset
reset: $resets
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: $clocks
control_rule: off
hints: ['in/stages']
budget_wall_s: $budget
threads: 4
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
trace_vcd: 'out/difference.vcd'
JOB
echo "$name: equivalence of $scope, mode reset, budget $budget s"
start=$(date +%s)
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict' out/run.log | sed -e 's/.*Verdict/Verdict/' | cut -c1-200 | sed -e "s/^/$name: /"
echo "$name: eqcheck exit $status after $seconds s"
cd "$root"

case $status in
0) echo "$name: equivalent"; exit 0 ;;
1) echo "$name: not equivalent"; exit 1 ;;
esac

fi

# Without an answer, try the miter of the open tools
if [ "$miter" = none ]; then
    echo "$name: UNDECIDED"
    exit 2
fi
bash tests/formal/run_miter.sh "$out/original" "$out/mutant" "tests/formal/$miter.sv" "$units" "$out/miter" $define
status=$?
case $status in
0) echo "$name: equivalent" ;;
1) echo "$name: not equivalent" ;;
*) echo "$name: UNDECIDED"; status=2 ;;
esac
exit $status
