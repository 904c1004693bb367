#!/usr/bin/env python3
# Ring clock as a free tick

import re
import sys

CORE = r"\core_clk"
RING = r"\ring_clk"
TICK = r"\ring_tick"


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["--cone"]):
        sys.exit("ring: usage: seq_equiv_ring.py LOWERED TICKED [--cone]")
    source, target = sys.argv[1:3]
    cone = sys.argv[3:] == ["--cone"]
    text = open(source).read()
    if not re.search(r"(?m)^\s*wire input \d+ " + re.escape(TICK) + r"$", text):
        sys.exit("ring: the miter has no ring_tick input")

    # Step each ring register only on a tick, by a multiplexer in front of its D pin
    counts = {CORE: 0, RING: 0}
    wires = []
    added = []
    pieces = []
    position = 0
    cell = re.compile(r"(?ms)^(\s*)cell \$dff (\S+)\n(.*?)^\s*end\n")
    for match in cell.finditer(text):
        indent, body = match.group(1), match.group(3)
        clock = re.search(r"(?m)^\s*connect \\CLK (.+)$", body)
        width = re.search(r"(?m)^\s*parameter \\WIDTH (\d+)$", body)
        data = re.search(r"(?m)^\s*connect \\D (.+)$", body)
        state = re.search(r"(?m)^\s*connect \\Q (.+)$", body)
        if not (clock and width and data and state):
            sys.exit(f"ring: unparsed register {match.group(2)}")
        signal = clock.group(1).strip()
        if signal not in counts:
            sys.exit(f"ring: register {match.group(2)} is clocked by {signal}, neither clock")
        counts[signal] += int(width.group(1))
        if signal != RING:
            continue
        number = len(added)
        wire = f"\\ring_tick_next{number}"
        wires.append(f"{indent}wire width {width.group(1)} {wire}\n")
        added.append(
            f"{indent}cell $mux \\ring_tick_select{number}\n"
            f"{indent}  parameter \\WIDTH {width.group(1)}\n"
            f"{indent}  connect \\A {state.group(1).strip()}\n"
            f"{indent}  connect \\B {data.group(1).strip()}\n"
            f"{indent}  connect \\S {TICK}\n"
            f"{indent}  connect \\Y {wire}\n"
            f"{indent}end\n")
        start = match.start(3) + data.start(1)
        end = match.start(3) + data.end(1)
        pieces.append(text[position:start])
        pieces.append(wire)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # Accept a cone without ring registers, since the checks then cannot see ring_tick
    if cone and not added:
        open(target, "w").write(text)
        print(f"ring: no ring registers in the cone, {counts[CORE]} core bits on every step")
        return

    # Declare the new wires at the head of the top module, since a wire must precede its use
    top = re.search(r"(?ms)^module \\seq_equiv_miter\n.*?^end\n", text)
    if not top or not added:
        sys.exit("ring: no ring registers found in the miter top")
    head = text.index("\n", top.start()) + 1
    text = (text[:head] + "".join(wires) + text[head:top.end() - 4] + "".join(added)
            + text[top.end() - 4:])
    open(target, "w").write(text)
    print(f"ring: {counts[RING]} ring register bits step on ring_tick, {counts[CORE]} core bits on every step")


if __name__ == "__main__":
    main()
