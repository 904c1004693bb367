#!/bin/bash
# Mutant miter proof
set -uo pipefail

if [ $# -lt 5 ]; then
    echo "usage: tests/formal/run_miter.sh ORIGINAL_RTL MUTANT_RTL HARNESS UNITS OUT [DEFINE]"
    echo "  UNITS: the modules that the harness takes from the original, the mutated one first"
    exit 4
fi
here=$(cd "$(dirname "$0")" && pwd)
original=$(realpath "$1")
mutated=$(realpath "$2")
harness=$(realpath "$3")
read -r -a units <<< "$4"
out=$5
define=${6:-}
# The cost array's miter of texture_hold[5] took 174 s on release 1.2's sources
# and 1,042 s on release 1.3's, whose boundary hold-off reads the beat counter
limit=${MITER_SECONDS:-1800}
mkdir -p "$out"
out=$(realpath "$out")

# Rename every module of the mutated copy, so that both copies stand in one design
mkdir -p "$out/mutant"
names=$(grep -ho '^module [a-z_0-9]*' "$mutated"/*.v | awk '{print $2}' | sort -u)
for file in "$mutated"/*.v; do
    script=$(for name in $names; do printf 's/\\b%s\\b/%s_mutant/g;' "$name" "$name"; done)
    sed -e "$script" "$file" > "$out/mutant/$(basename "$file")"
done

# Build the miter as an AIGER model from a start of zeros
tops=$(for unit in "${units[@]}"; do printf -- '--top %s ' "$unit"; done)
cat > "$out/miter.ys" <<YOSYS
read_verilog -formal $here/boxes.v
read_slang --ignore-assertions $tops $original/*.v
read_slang --ignore-assertions --top ${units[0]}_mutant $out/mutant/*.v
read_verilog -formal -sv ${define:+-D$define} $harness
hierarchy -top $(basename "$harness" .sv)
proc
flatten
memory
opt_clean
setundef -undriven -anyseq
setundef -zero -init
async2sync
techmap
opt -fast
dffunmap
setundef -zero
aigmap
opt_clean
stat
write_aiger -zinit -map $out/miter.map $out/miter.aig
YOSYS
echo "miter: building $(basename "$harness" .sv)${define:+ with $define}"
if ! TMPDIR=/tmp yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1; then
    tail -5 "$out/miter.log"
    echo "miter: the model was not built"
    exit 3
fi
grep -E '\$_DFF' "$out/miter.log" | tail -1 | sed -e 's/^ */miter: /'

# Merge what the two copies hold alike, then prove the rest
echo "miter: proving, at most $limit s"
start=$(date +%s)
status=0
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; fold; strash; print_stats; &get; &scorr; &put; print_stats; dprove -v" \
    > "$out/prove.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
sed -e 's/\x1b\[[0-9;]*m//g' "$out/prove.log" | grep -E 'i/o =|Networks are|Property|asserted' | tail -4 | sed -e 's/^ */miter: /'
if [ "$status" -ne 0 ]; then
    echo "miter: UNDECIDED after $seconds s (exit $status)"
    exit 2
fi
if grep -q 'Networks are equivalent' "$out/prove.log"; then
    echo "miter: equivalent, proved in $seconds s"
    exit 0
fi
if grep -qiE 'Networks are NOT EQUIVALENT|output .* was asserted' "$out/prove.log"; then
    echo "miter: not equivalent, in $seconds s"
    exit 1
fi
echo "miter: UNDECIDED after $seconds s"
exit 2
