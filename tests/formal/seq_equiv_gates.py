#!/usr/bin/env python3
# Clock gates as clock enables

import pathlib
import re
import sys

GATE = "dpd_clock_gate"
MACRO = "fakeram7_256x256"
GATE_PINS = ("clk", "enable", "test_enable", "gated_clk")


def balanced(text, start):
    """Return the end of the parenthesized group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def connections(body):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        end = balanced(body, match.end() - 1)
        pins[match.group(1)] = body[match.end():end - 1].strip()
    return pins


def instances(text, module):
    pattern = re.compile(r"(?m)^([ \t]*)" + module + r"\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        end = balanced(text, match.end() - 1)
        semicolon = re.match(r"\s*;", text[end:])
        if not semicolon:
            raise ValueError(f"{module} {match.group(2)} is not closed by a semicolon")
        yield match, end + semicolon.end()
        position = end


def transform(text, name):
    gated = {}
    pieces = []
    position = 0

    # Replace each gate by its enable
    for match, end in instances(text, GATE):
        indent, instance = match.group(1), match.group(2)
        pins = connections(text[match.end() - 1:end])
        if sorted(pins) != sorted(GATE_PINS):
            raise ValueError(f"{name}: gate {instance} has pins {sorted(pins)}")
        clock = pins["gated_clk"]
        if not re.fullmatch(r"\w+", clock) or clock in gated:
            raise ValueError(f"{name}: gate {instance} drives {clock!r}, not a fresh plain wire")
        gated[clock] = pins["clk"]
        pieces.append(text[position:match.start()])
        pieces.append(f"{indent}wire {clock}__enable = ({pins['enable']}) | ({pins['test_enable']});")
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # Clock the gated blocks from the free clock, under the enable
    rewritten = 0
    for clock, source in gated.items():
        text, count = re.subn(r"always\s*@\s*\(\s*posedge\s+" + clock + r"\s*\)",
                              f"always @(posedge {source}) if ({clock}__enable)", text)
        rewritten += count

    # Give each macro its clock enable
    macros = 0
    pieces = []
    position = 0
    for match, end in instances(text, MACRO):
        body = text[match.start():end]
        pins = connections(text[match.end() - 1:end])
        clock = pins.get("clk", "")
        enable = f"{clock}__enable" if clock in gated else "1'b1"
        if clock in gated:
            body = re.sub(r"\.clk(\s*)\(\s*" + clock + r"\s*\)", rf".clk\g<1>({gated[clock]})", body)
        body = re.sub(r"\)\s*;$", f",\n        .clk_enable({enable})\n    );", body)
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
        macros += 1
    pieces.append(text[position:])
    text = "".join(pieces)

    # Refuse any gated clock that is still used as a signal
    for clock in gated:
        uses = re.findall(r"\b" + clock + r"\b", text)
        declarations = re.findall(r"\bwire\s+" + clock + r"\s*;", text)
        if len(uses) != len(declarations):
            raise ValueError(f"{name}: gated clock {clock} still has {len(uses) - len(declarations)} uses")
    return text, len(gated), rewritten, macros


def main():
    source, target = (pathlib.Path(folder) for folder in sys.argv[1:3])
    target.mkdir(parents=True, exist_ok=True)
    totals = [0, 0, 0]
    listed = 0
    for path in sorted(source.glob("*.v")):
        text = path.read_text()
        if re.search(r"(?m)^\s*module\s+" + GATE + r"\b", text):
            continue
        listed += len(re.findall(r"\b" + GATE + r"\b", text))
        try:
            text, gates, blocks, macros = transform(text, path.name)
        except ValueError as error:
            sys.exit(f"gates: {error}")
        if re.search(r"\b" + GATE + r"\b", text):
            sys.exit(f"gates: {path.name} keeps a {GATE} the rewrite did not match")
        (target / path.name).write_text(text)
        totals = [total + count for total, count in zip(totals, (gates, blocks, macros))]
    if totals[0] != listed:
        sys.exit(f"gates: {listed} gate instances listed, {totals[0]} rewritten")
    print(f"gates: {totals[0]} clock gates, {totals[1]} gated blocks and {totals[2]} macros rewritten")


if __name__ == "__main__":
    main()
