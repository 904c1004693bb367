#!/usr/bin/env bash
# Ring node line and branch coverage
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl="${RTL_DIR:-rtl}"
out="${BUILD_DIR:-build/r4}/ring_coverage"
ring="$rtl/dpd_ring.v"
mkdir -p "$out"
rm -f "$out/coverage.dat" "$out/coverage.info"

# Find the CTRL arms of the transfer bank load
[ -s "$ring" ] || { echo "ring_coverage: no $ring"; exit 1; }
enable_line=$(grep -nE '^\s*transfer_enable\s*<=\s*write_ctrl\s*\?' "$ring" | cut -d: -f1 || true)
copy_id_line=$(grep -nE '^\s*transfer_copy_id\s*<=\s*write_ctrl\s*\?' "$ring" | cut -d: -f1 || true)
for found in "transfer_enable:$enable_line" "transfer_copy_id:$copy_id_line"; do
    lines=${found#*:}
    if [ -z "$lines" ] || [ "$(echo "$lines" | wc -l)" -ne 1 ]; then
        echo "ring_coverage: FAIL, no single '${found%%:*} <= write_ctrl ?' line in $ring"
        exit 1
    fi
done
echo "ring_coverage: CTRL arms at lines $enable_line and $copy_id_line of $ring"

# Build the bench with coverage, without C++ optimization as in the unit run
sources="tests/unit/ring_tb.sv $ring $rtl/dpd_cdc.v $rtl/dpd_sync.v $rtl/dpd_reset_sync.v
    $rtl/dpd_clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v"
echo "ring_coverage: building in $out"
verilator --binary --timing -j 2 -Wno-fatal --coverage-line --top-module ring_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$out" -o ring_tb $sources > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "ring_coverage: FAIL, build"; exit 1; }

echo "ring_coverage: running"
"$out/ring_tb" +verilator+coverage+file+"$out/coverage.dat" > "$out/run.log" 2>&1 \
    || { tail -30 "$out/run.log"; echo "ring_coverage: FAIL, the bench failed"; exit 1; }
grep -q "^RING PASS" "$out/run.log" || { echo "ring_coverage: FAIL, no RING PASS in $out/run.log"; exit 1; }
[ -s "$out/coverage.dat" ] || { echo "ring_coverage: FAIL, no $out/coverage.dat"; exit 1; }
verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" > "$out/info.log" 2>&1 \
    || { cat "$out/info.log"; echo "ring_coverage: FAIL, verilator_coverage"; exit 1; }

# Report the ring node. Lines come from the lcov records, branches are the simulator's
# branch points (if and else arms, both arms of each ?:), summed over the bench's nodes.
python3 - "$out/coverage.dat" "$out/coverage.info" "$ring" "$enable_line" "$copy_id_line" <<'EOF'
import os
import re
import sys

data_file, info_file, ring, enable_line, copy_id_line = sys.argv[1:]
target = os.path.realpath(ring)


def stop(message):
    print(f"ring_coverage: FAIL, {message}")
    sys.exit(1)


# Read the coverage points
branches = []
with open(data_file, encoding="latin-1") as data:
    for number, text in enumerate(data, 1):
        text = text.rstrip("\n")
        if text.startswith("#") or not text:
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", text)
        if not match:
            stop(f"{data_file} line {number} not understood")
        fields = dict(item.partition("\x02")[::2] for item in match.group(1).split("\x01") if item)
        if not {"f", "l", "t"} <= fields.keys():
            stop(f"{data_file} line {number} has no file, line or type")
        if os.path.realpath(fields["f"]) == target and fields["t"] == "branch":
            branches.append((int(fields["l"]), fields.get("o", ""), int(match.group(2))))
if not branches:
    stop(f"no branch points of {ring} in {data_file}")

# Read the line records of the ring
lines = {}
section = None
with open(info_file) as info:
    for number, text in enumerate(info, 1):
        text = text.strip()
        if text.startswith("SF:"):
            section = os.path.realpath(text[3:])
        elif text == "end_of_record":
            section = None
        elif section == target and text.startswith("DA:"):
            line, count = text[3:].split(",")[:2]
            lines[int(line)] = lines.get(int(line), 0) + int(count)
        elif section == target and not re.match(r"(BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH|TN):", text):
            stop(f"{info_file} line {number} not understood")
if not lines:
    stop(f"no line records of {ring} in {info_file}")


def share(hit, total):
    return f"{hit} of {total} ({100.0 * hit / total:.1f} %)"


print(f"ring_coverage: {ring} lines {share(sum(1 for c in lines.values() if c), len(lines))}")
print(f"ring_coverage: {ring} branches {share(sum(1 for b in branches if b[2]), len(branches))}")
for line, kind, count in sorted(branches):
    if count == 0:
        print(f"ring_coverage: branch not taken at line {line} ({kind})")

# Check both arms of the two CTRL captures
missed = 0
for name, line in (("transfer_enable", int(enable_line)), ("transfer_copy_id", int(copy_id_line))):
    arms = {kind: count for number, kind, count in branches if number == line}
    if set(arms) != {"cond_then", "cond_else"}:
        stop(f"line {line} ({name}) has branch points {sorted(arms)}, not the two arms of write_ctrl ?")
    print(f"ring_coverage: line {line} {name} write_ctrl arm {arms['cond_then']} hits, "
          f"working bank arm {arms['cond_else']} hits")
    if arms["cond_then"] == 0:
        print(f"ring_coverage: FAIL, the write_ctrl arm of {name} at line {line} was never taken")
        missed += 1
if missed:
    sys.exit(1)
print("ring_coverage: PASS")
EOF
