#!/bin/bash
# Sequential equivalence of two RTL copies
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tests/formal/seq_equiv.sh REFERENCE_RTL_DIR PATCHED_RTL_DIR OUT_DIR"
    exit 3
fi
here=$(cd "$(dirname "$0")" && pwd)
search_seconds=${SEQ_EQUIV_SEARCH_SECONDS:-120}
search_frames=${SEQ_EQUIV_SEARCH_FRAMES:-80}
prove_seconds=${SEQ_EQUIV_SECONDS:-300}
unit_frames=${SEQ_EQUIV_UNIT_FRAMES:-30}
unit_search_seconds=${SEQ_EQUIV_UNIT_SEARCH_SECONDS:-30}
ring_files="dpd_ring.v dpd_cdc.v dpd_sync.v dpd_reset_sync.v"
units="dpd_linebuf dpd_cell_accum"
unit_instances="u_linebuf|u_cell_accum"
assumed_unit=dpd_cell_accum
lemma_probes="low_load high_load low_line_first"

# Stop at a missing tool or input
for tool in yosys yosys-abc python3 timeout diff; do
    if ! command -v "$tool" > /dev/null; then
        echo "seq-equiv: model not built, $tool is missing"
        exit 3
    fi
done
for folder in "$1" "$2"; do
    if ! ls "$folder"/*.v > /dev/null 2>&1; then
        echo "seq-equiv: model not built, no .v files in $folder"
        exit 3
    fi
done
reference=$(realpath "$1")
patched=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
rm -rf "$out/reference" "$out/patched" "$out/patched_gates" "$out/top" "$out"/*_dpd_* "$out"/*.log "$out"/*.il "$out"/*.ys "$out"/ports_*.txt

echo "seq-equiv: reference $reference"
echo "seq-equiv: patched   $patched"
echo "seq-equiv: one step is one core_clk edge; scan_en is held at 0"
echo "seq-equiv: ring_clk is a free tick: ring registers step only when ring_tick is 1, on a core_clk step"
echo "seq-equiv: resets are held low over the first 4 steps, or released at step 0 by a free choice, then free"
echo "seq-equiv: registers without a reset start at zero in both copies"
echo "seq-equiv: part 1 compares the whole copies, with one read word per macro and step shared by both"
echo "seq-equiv: part 2 shows, for each copy alone, that its SRAM units ignore the read word after an edge without an access"
echo "seq-equiv: part 2 first proves a lemma on each whole copy, with free read words:"
echo "seq-equiv:   in $assumed_unit, low_load and high_load take read data (low_line_first 0) only after an access of their SRAM at the edge before"
echo "seq-equiv: $assumed_unit is then proved with the lemma assumed in both instances, as its own inputs are free"
echo "seq-equiv: the units ${units// /, } are the only readers of SRAM data, so together:"
echo "seq-equiv:   reference(own words) = reference(shared words) by part 2 = patched(shared words) by part 1 = patched(own words) by part 2"

# Show where the copies differ, and whether the ring domain is among them
changed=$(diff -rq "$reference" "$patched" | sed -n 's/^Files .*\/\([^/]*\) and .* differ$/\1/p; s/^Only in \(.*\): \(.*\)$/\2 (only in \1)/p' | tr '\n' ' ')
echo "seq-equiv: files that differ: ${changed:-none}"
touched=""
for file in $ring_files; do
    if ! diff -q "$reference/$file" "$patched/$file" > /dev/null 2>&1; then
        touched="$touched $file"
    fi
done
if [ -n "$touched" ]; then
    echo "seq-equiv: the ring domain or a crossing differs:$touched"
else
    echo "seq-equiv: ring domain and crossings identical ($ring_files)"
fi

# Turn each clock gate into a clock enable
for copy in reference patched; do
    if [ "$copy" = reference ]; then sources=$reference; target=$out/reference; else sources=$patched; target=$out/patched_gates; fi
    if ! python3 "$here/seq_equiv_gates.py" "$sources" "$target" | sed -e "s/^gates: /seq-equiv: $copy: /"; then
        echo "seq-equiv: model not built, the $copy clock gates were not all rewritten"
        exit 3
    fi
done

# Rename the patched modules, so that both copies stand in one design
mkdir -p "$out/patched"
names=$(grep -ho '^\s*module\s\+[A-Za-z_0-9]*' "$out/patched_gates"/*.v | awk '{print $2}' | sort -u)
script=$(for name in $names; do printf 's/\\b%s\\b/%s_patched/g;' "$name" "$name"; done)
for file in "$out/patched_gates"/*.v; do
    sed -e "$script" "$file" > "$out/patched/$(basename "$file")"
done

# Flatten one module of a copy and take its macros' pins, and any probed wires, to its ports
read_copy() {
    local sources=$1 top=$2 name=$3 probes=${4:-}
    local wire exposed=""
    for wire in $probes; do
        exposed="$exposed
select -assert-count 1 $top/w:$wire
expose $top/w:$wire"
    done
    cat > "$out/$name.ys" <<YOSYS
read_verilog -formal $here/seq_equiv_cells.v
read_slang --ignore-assertions --top $top $sources/*.v
hierarchy -check -top $top
proc
flatten -noscopeinfo
select -assert-min 1 $top/t:fakeram7_256x256
select -assert-none $top/t:* $top/t:\$* %d $top/t:fakeram7_256x256 %d$exposed
expose -evert $top/t:fakeram7_256x256
tee -q -o $out/ports_$name.txt portlist $top
select $top
write_rtlil -selected $out/$name.il
YOSYS
    if ! TMPDIR=/tmp yosys -q -l "$out/$name.log" -s "$out/$name.ys" > /dev/null 2>&1; then
        grep -E 'ERROR|error:' "$out/$name.log" | head -5
        echo "seq-equiv: model not built, $top of the $name copy could not be read"
        exit 3
    fi
}

# Build the AIGER model of one miter: KIND PART FIRST SECOND
build_miter() {
    local kind=$1 part=$2 first=$3 second=$4
    local folder=$out/$part
    mkdir -p "$folder"
    if ! python3 "$here/seq_equiv_harness.py" "$kind" "$out/ports_$first.txt" "$out/ports_$second.txt" \
        "$folder/miter.v" | sed -e "s/^harness: /seq-equiv: $part: /"; then
        echo "seq-equiv: model not built, no miter top for $part"
        exit 3
    fi
    local designs="read_rtlil $out/$first.il"
    if [ "$second" != "$first" ]; then
        designs="$designs
read_rtlil $out/$second.il"
    fi

    # Lower the miter to plain registers
    cat > "$folder/lower.ys" <<YOSYS
$designs
read_verilog -formal -sv $here/seq_equiv_macro.v $folder/miter.v
hierarchy -check -top seq_equiv_miter
proc
flatten -noscopeinfo
memory
opt_clean
select -assert-none t:* t:\$* %d
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$dffsr t:\$aldff t:\$aldffe
setundef -zero
setundef -undriven -anyseq
setundef -zero -init
async2sync
opt -fast
dffunmap
opt_clean
select -assert-none t:\$ff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce t:\$adff t:\$adffe
write_rtlil $folder/lowered.il
YOSYS
    if ! TMPDIR=/tmp yosys -q -l "$folder/lower.log" -s "$folder/lower.ys" > /dev/null 2>&1; then
        grep -E 'ERROR' "$folder/lower.log" | head -5
        echo "seq-equiv: model not built, the $part miter did not lower"
        exit 3
    fi

    # Gate the ring registers with the tick
    local model=$folder/lowered.il
    if [ "$kind" = design ] || [ "$kind" = lemma ]; then
        local cone=""
        if [ "$kind" = lemma ]; then cone=--cone; fi
        if ! python3 "$here/seq_equiv_ring.py" "$folder/lowered.il" "$folder/ticked.il" $cone \
            | sed -e "s/^ring: /seq-equiv: $part: /"; then
            echo "seq-equiv: model not built, the ring registers were not gated"
            exit 3
        fi
        model=$folder/ticked.il
    fi

    # Write the AIGER model
    cat > "$folder/model.ys" <<YOSYS
read_rtlil $model
hierarchy -top seq_equiv_miter
techmap
opt -fast -nodffe -nosdff
dffunmap
setundef -zero
aigmap
opt_clean
stat
write_aiger -zinit -map $folder/miter.map $folder/miter.aig
YOSYS
    if ! TMPDIR=/tmp yosys -q -l "$folder/model.log" -s "$folder/model.ys" > /dev/null 2>&1; then
        grep -E 'ERROR' "$folder/model.log" | head -5
        echo "seq-equiv: model not built, no AIGER model for $part"
        exit 3
    fi
    local registers inputs checks
    registers=$(awk '$1 == "latch" {print $2}' "$folder/miter.map" | sort -u | wc -l)
    inputs=$(awk '$1 == "input" {print $2}' "$folder/miter.map" | sort -u | wc -l)
    checks=$(wc -l < "$folder/miter.v.checks")
    echo "seq-equiv: $part: miter built, $registers state bits, $inputs inputs, $checks checks"
}

# Name a failing check from the prover's output number
name_check() {
    local folder=$1 number=$2
    local name
    name=$(awk -v n="$number" '$1 == "output" && $2 == n {print $4}' "$folder/miter.map" | sed -e 's/^differ//')
    if [ -n "$name" ]; then
        sed -n "$((name + 1))p" "$folder/miter.v.checks"
    else
        echo "output $number"
    fi
}

# Search a miter for a trace that raises a check: PART FRAMES SECONDS; sets found, frame and detail
find_trace() {
    local part=$1 frames=$2 limit=$3
    local folder=$out/$part
    local status=0 number
    found=no
    frame=""
    detail=""
    echo "seq-equiv: $part: searching $frames steps for a trace, at most $limit s"
    timeout $((limit + 60)) taskset -c 11-14 yosys-abc -c \
        "read_aiger $folder/miter.aig; strash; bmc3 -F $frames -T $limit -v" > "$folder/search.log" 2>&1 || status=$?
    if grep -qE 'Output [0-9]+ of miter .* was asserted' "$folder/search.log"; then
        number=$(sed -n 's/.*Output \([0-9]*\) of miter.*/\1/p' "$folder/search.log" | head -1)
        frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$folder/search.log" | head -1)
        found=yes
        detail="$(name_check "$folder" "$number") at step ${frame:-?}"
    elif [ "$status" -ne 0 ]; then
        detail="the search ended with exit $status"
    else
        detail="no trace in $frames steps"
    fi
}

# Decide one miter: PART FRAMES SEARCH_SECONDS [WHAT]; sets verdict and seconds
decide() {
    local part=$1 frames=$2 limit=$3 what=${4:-a difference}
    local folder=$out/$part
    local start status number frame reached
    verdict=undecided
    detail=""
    start=$(date +%s)

    # Search for a difference first
    echo "seq-equiv: $part: searching $frames steps for $what, at most $limit s"
    status=0
    timeout $((limit + 60)) taskset -c 11-14 yosys-abc -c \
        "read_aiger $folder/miter.aig; strash; bmc3 -F $frames -T $limit -v" > "$folder/search.log" 2>&1 || status=$?
    if grep -qE 'Output [0-9]+ of miter .* was asserted' "$folder/search.log"; then
        number=$(sed -n 's/.*Output \([0-9]*\) of miter.*/\1/p' "$folder/search.log" | head -1)
        frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$folder/search.log" | head -1)
        seconds=$(( $(date +%s) - start ))
        verdict=different
        detail="$(name_check "$folder" "$number") differs at step ${frame:-?}"
        return
    fi
    if [ "$status" -ne 0 ]; then
        seconds=$(( $(date +%s) - start ))
        detail="the search ended with exit $status"
        return
    fi
    reached=$(sed -n 's/.*No output asserted in \([0-9]*\) frames.*/\1/p' "$folder/search.log" | tail -1)
    if [ -z "$reached" ]; then
        reached=$(grep -E '^ *[0-9]+ \+ :' "$folder/search.log" | tail -1 | awk '{print $1}')
    fi
    echo "seq-equiv: $part: no ${what#a } in ${reached:-?} steps, after $(( $(date +%s) - start )) s"

    # Merge what the copies hold alike, then prove the rest; fall back to property directed reachability
    local engine script
    for engine in scorr pdr; do
        if [ "$engine" = scorr ]; then
            script="&get; &scorr; &put; print_stats; dprove -v"
        else
            script="pdr -v -T $prove_seconds"
        fi
        echo "seq-equiv: $part: proving with $engine, at most $prove_seconds s"
        status=0
        timeout $((prove_seconds + 30)) taskset -c 11-14 yosys-abc -c \
            "read_aiger $folder/miter.aig; strash; print_stats; $script" > "$folder/prove_$engine.log" 2>&1 || status=$?
        cp "$folder/prove_$engine.log" "$folder/prove.log"
        sed -e 's/\x1b\[[0-9;]*m//g' "$folder/prove.log" | grep -E 'i/o =' | sed -e "s/^ */seq-equiv: $part: /"
        seconds=$(( $(date +%s) - start ))
        if grep -qE 'Networks are NOT EQUIVALENT|Output [0-9]+ .* was asserted' "$folder/prove.log"; then
            number=$(sed -n 's/.*Output \([0-9]*\) .* was asserted.*/\1/p' "$folder/prove.log" | head -1)
            verdict=different
            detail="${number:+$(name_check "$folder" "$number") differs, }found by the prover"
            return
        fi
        if [ "$status" -eq 0 ] && grep -qE 'Networks are equivalent|Property proved' "$folder/prove.log"; then
            verdict=equivalent
            detail="decided by $engine"
            return
        fi
        detail="no verdict (exit $status)"
    done
}

# Part 1: the whole copies, shared read words
echo "seq-equiv: part 1: reading both copies"
total=$(date +%s)
read_copy "$out/reference" dpd reference
read_copy "$out/patched" dpd_patched patched

# Check that every macro sits in one of the units of part 2
for copy in reference patched; do
    outside=$(sed -n 's/^input \[[0-9:]*\] \(.*\)\.rd_out$/\1/p' "$out/ports_$copy.txt" | grep -v -E "^($unit_instances)\." | tr '\n' ' ')
    if [ -n "$outside" ]; then
        echo "seq-equiv: model not built, macros outside the units in the $copy copy: $outside"
        exit 3
    fi
done
echo "seq-equiv: every macro of both copies sits in ${unit_instances//|/ or }"
build_miter design top reference patched
decide top "$search_frames" "$search_seconds"
if [ "$verdict" = different ]; then
    echo "seq-equiv: NOT EQUIVALENT, $detail, found in $seconds s (part 1)"
    exit 1
fi
echo "seq-equiv: part 1: $verdict after $seconds s${detail:+, $detail}"
outcome=$verdict
where="part 1 ($detail)"
summary="seq-equiv: proved: part 1 top, $seconds s, $detail"

# Keep the first failure as the outcome, and list each proof
record() {
    local part=$1
    if [ "$verdict" = equivalent ]; then
        summary="$summary
seq-equiv: proved: $part, $seconds s, $detail"
    elif [ "$outcome" = equivalent ]; then
        outcome=$verdict
        where="$part ($detail)"
    fi
}

# Part 2: each copy's SRAM units against themselves, own read words after an idle edge
for copy in reference patched; do
    if [ "$copy" = reference ]; then sources=$out/reference; else sources=$out/patched_gates; fi

    # Prove the lemma on the whole copy
    part=${copy}_dpd_lemma
    echo "seq-equiv: part 2: reading dpd of the $copy copy for the lemma"
    probes=$(for wire in $lemma_probes; do printf 'u_cell_accum.%s ' "$wire"; done)
    read_copy "$sources" dpd "$part" "$probes"
    build_miter lemma "$part" "$part" "$part"
    decide "$part" "$unit_frames" "$unit_search_seconds" "a failure"
    if [ "$verdict" = equivalent ]; then
        echo "seq-equiv: part 2: $part proved after $seconds s, $detail"
    else
        if [ "$verdict" = different ]; then detail="the lemma fails: $detail"; fi
        verdict=undecided
        echo "seq-equiv: part 2: $part undecided after $seconds s, $detail"
    fi
    record "part 2 $part"
    lemma_verdict=$verdict

    for unit in $units; do
        part=${copy}_$unit
        echo "seq-equiv: part 2: reading $unit of the $copy copy"
        if [ "$unit" != "$assumed_unit" ]; then
            read_copy "$sources" "$unit" "$part"
            build_miter unit "$part" "$part" "$part"
            decide "$part" "$unit_frames" "$unit_search_seconds"
        else
            read_copy "$sources" "$unit" "$part" "$lemma_probes"

            # Show that without the lemma a stale word reaches a check
            build_miter unit "${part}_free" "$part" "$part"
            find_trace "${part}_free" "$unit_frames" "$unit_search_seconds"
            if [ "$found" = yes ]; then
                echo "seq-equiv: ${part}_free: without the lemma stale read data reaches the $detail, as expected"
            else
                echo "seq-equiv: ${part}_free: without the lemma no stale read was found ($detail), so the check is not shown to see one"
            fi
            free_found=$found

            # Show that the lemma allows both loads of read data over many steps
            build_miter witness "${part}_witness" "$part" "$part"
            find_trace "${part}_witness" 40 "$unit_search_seconds"
            if [ "$found" = yes ]; then
                echo "seq-equiv: ${part}_witness: the lemma holds along a trace where both loads take read data, to step ${frame:-?}"
            else
                echo "seq-equiv: ${part}_witness: no trace keeps the lemma with both loads of read data ($detail)"
            fi
            witness_found=$found

            # Prove the unit with the lemma folded into every check
            build_miter assumed "$part" "$part" "$part"
            decide "$part" "$unit_frames" "$unit_search_seconds"
            if [ "$verdict" = equivalent ]; then
                if [ "$lemma_verdict" != equivalent ]; then
                    verdict=undecided
                    detail="the lemma it assumes is not proved"
                elif [ "$free_found" != yes ] || [ "$witness_found" != yes ]; then
                    verdict=undecided
                    detail="the assumed lemma was not shown to matter and to be satisfiable"
                else
                    detail="$detail, lemma assumed"
                fi
            fi
        fi
        # Count a difference here as no verdict, since the unit's inputs are free and the design may never drive them so
        if [ "$verdict" = different ]; then
            verdict=undecided
            detail="with free inputs stale read data reaches the $detail"
        fi
        echo "seq-equiv: part 2: $part $verdict after $seconds s${detail:+, $detail}"
        record "part 2 $part"
    done
done

seconds=$(( $(date +%s) - total ))
if [ "$outcome" = equivalent ]; then
    echo "$summary"
    echo "seq-equiv: equivalent, proved in $seconds s"
    exit 0
fi
echo "seq-equiv: UNDECIDED after $seconds s, no proof in $where"
exit 2
