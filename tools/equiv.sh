#!/bin/bash
# Netlist equivalence
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/equiv.sh synth SYNTH_DIR | scan SYNTH_DIR NETLIST SHIFTS RTL..."
    exit 4
fi
root=$PWD
kind=$1
synth_dir=$(realpath "$2")
shift 2
libraries=$synth_dir/libs.txt
[ -s "$libraries" ] || { echo "equiv: missing $libraries"; exit 4; }

# eqcheck refuses paths through links and inputs in its own folder, so it runs one level above them
case $kind in
synth)
    work=$(dirname "$synth_dir")
    folder=$(basename "$synth_dir")
    hints=$folder/stages
    netlist=$folder/dpd.v
    extra=""
    cd "$work"
    ;;
scan)
    source_netlist=$(realpath "$1")
    shifts=$2
    shift 2
    work=$synth_dir
    folder=placed
    hints=stages
    netlist=$folder/dpd.v
    mapfile -t sources < <(for file in "$@"; do realpath "$file"; done)
    cd "$work"
    mkdir -p "$folder"

    # Take scan_out off a reference of its own and off a copy of the netlist. The chains are
    # compared in functional mode only, with scan_en held at 0.
    echo "equiv: reference without scan_out"
    gatesyn ref --top dpd -G SHIFTS="$shifts" $(sed -e 's/^/--lib /' "$libraries") \
        --remove-port scan_out --findings "$folder/ref.findings" -o "$folder/ref.v" "${sources[@]}"
    python3 "$root/tools/drop_ports.py" "$source_netlist" "$netlist" dpd scan_out

    # Drop the kit's taps, fill and decaps, which have no Liberty view and no logic
    physical=$(for vt in L SL; do
        for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
            printf "'%s_ASAP7_75t_%s', " $cell $vt
        done
    done | sed -e 's/, $//')
    extra="constants: {scan_en: 0}
ignored_cells: [$physical]"
    ;;
*)
    echo "equiv: unknown kind $kind"
    exit 4
    ;;
esac

reference=$folder/ref.v
findings=$folder/ref.findings
for file in "$reference" "$reference.boxes" "$netlist" "$findings"; do
    [ -s "$file" ] || { echo "equiv: missing $work/$file"; exit 4; }
done
[ -d "$hints" ] || { echo "equiv: missing $work/$hints"; exit 4; }

# Let an x of the RTL match any value where the reference holds one
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    golden_x=dont_care
    echo "equiv: the reference holds x or undriven values, so golden_x is dont_care"
else
    golden_x=free
fi

# Write the job
mkdir -p "$folder/equiv"
job=$folder/equiv/job.yaml
cat > "$job" <<EOF
input_paths:
  - ['$reference', '$reference.boxes']
  - ['$netlist', '$reference.boxes']
verilog_design1_top: 'dpd'
verilog_design2_top: 'dpd'
liberty_files: [$(sed -e "s/.*/'&'/" "$libraries" | paste -sd, -)]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
hints: ['$hints']
$extra
budget_wall_s: 3600
threads: 4
report_json: '$folder/equiv/report.json'
log_file: '$folder/equiv/eqcheck.log'
trace_vcd: '$folder/equiv/difference.vcd'
EOF

# Prove; only exit 0 is a pass
echo "equiv: $kind, $netlist against $reference in $work"
status=0
eqcheck --config "$job" > "$folder/equiv/run.log" 2>&1 || status=$?
grep -E 'Verdict|ERROR' "$folder/equiv/run.log" | tail -5 || true
if [ "$status" -eq 0 ]; then
    echo "equiv: PASS ($kind)"
else
    echo "equiv: FAIL ($kind), eqcheck exit $status; see $work/$folder/equiv/run.log"
fi
exit "$status"
