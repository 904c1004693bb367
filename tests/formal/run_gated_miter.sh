#!/bin/bash
# Gated finalizer miter proof
set -uo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: tests/formal/run_gated_miter.sh SOURCE MUTANT_PATCH OUT [DEFINE]"
    echo "  SOURCE: a source copy whose finalizer has clock gates, e.g. build/dpd_lowpower/src"
    exit 4
fi
here=$(cd "$(dirname "$0")" && pwd)
limit=${MITER_SECONDS:-600}
define=${4:-}

# Stop at a missing tool or input
for tool in yosys yosys-abc patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "gated-miter: model not built, $tool is missing"
        exit 3
    fi
done
for file in "$1/rtl/dpd_finalizer.v" "$1/rtl/dpd_clock_gate.v" "$1/tb/models/ICGx1_ASAP7_75t_L.v" "$2"; do
    if [ ! -s "$file" ]; then
        echo "gated-miter: model not built, no $file"
        exit 3
    fi
done
if ! grep -qE '^ *input +wire +scan_en,' "$1/rtl/dpd_finalizer.v"; then
    echo "gated-miter: model not built, $1/rtl/dpd_finalizer.v has no scan_en port, so it has no clock gates"
    exit 3
fi
source=$(realpath "$1")
patch_file=$(realpath "$2")
rm -rf "$3"
mkdir -p "$3/mutant/rtl"
out=$(realpath "$3")

# Copy the finalizer twice, mutate the second copy and rename its module
cp "$source/rtl/dpd_finalizer.v" "$source/rtl/dpd_clock_gate.v" "$source/tb/models/ICGx1_ASAP7_75t_L.v" "$out/"
cp "$source/rtl/dpd_finalizer.v" "$out/mutant/rtl/"
if ! patch -d "$out/mutant" -p1 -s -f --no-backup-if-mismatch < "$patch_file"; then
    echo "gated-miter: model not built, $(basename "$patch_file") does not apply"
    exit 3
fi
sed -e 's/\bdpd_finalizer\b/dpd_finalizer_mutant/' "$out/mutant/rtl/dpd_finalizer.v" > "$out/dpd_finalizer_mutant.v"

# Model the gated clocks with the clock as a signal, from a start of zeros, as an AIGER
# model whose assumptions are constraints
cat > "$out/miter.ys" <<YOSYS
read_slang --ignore-assertions --top dpd_finalizer --top dpd_finalizer_mutant dpd_finalizer.v dpd_finalizer_mutant.v dpd_clock_gate.v ICGx1_ASAP7_75t_L.v
read_verilog -formal -sv ${define:+-D$define} $here/finalizer_gated_miter.sv
prep -top finalizer_gated_miter
flatten
setundef -zero -init
clk2fflogic
setundef -undriven -anyseq
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit miter.aig
YOSYS
echo "gated-miter: building the finalizer of $source and its mutant $(basename "$patch_file" .patch)${define:+ with $define}"
if ! (cd "$out" && TMPDIR=/tmp yosys -q -l miter.log -s miter.ys > /dev/null 2>&1); then
    tail -5 "$out/miter.log"
    echo "gated-miter: the model was not built"
    exit 3
fi
header=$(head -1 "$out/miter.aig")
echo "gated-miter: AIGER header $header"
if [ "$(echo "$header" | awk '{print $7}')" != 1 ]; then
    echo "gated-miter: the model was not built, it holds no single property"
    exit 3
fi

# Merge what the two copies hold alike, then prove the rest
echo "gated-miter: proving, at most $limit s"
start=$(date +%s)
status=0
timeout "$limit" yosys-abc -c "read_aiger $out/miter.aig; fold; strash; print_stats; &get; &scorr; &put; print_stats; dprove -v" \
    > "$out/prove.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
sed -e 's/\x1b\[[0-9;]*m//g' "$out/prove.log" | grep -E 'i/o =|Networks are|Property|asserted' | tail -4 | sed -e 's/^ */gated-miter: /'
if [ "$status" -ne 0 ]; then
    echo "gated-miter: UNDECIDED after $seconds s (exit $status)"
    exit 2
fi
if grep -q 'Networks are equivalent' "$out/prove.log"; then
    echo "gated-miter: equivalent, proved in $seconds s"
    exit 0
fi
if grep -qiE 'Networks are NOT EQUIVALENT|output .* was asserted' "$out/prove.log"; then
    echo "gated-miter: not equivalent, in $seconds s"
    exit 1
fi
echo "gated-miter: UNDECIDED after $seconds s"
exit 2
