#!/usr/bin/env python3
"""Power breakdown of a sign-off power run."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
COMPONENTS = ("internal", "switching", "leakage")
TOLERANCE = 0.005
TOP = "top (tool-made)"

# Output pins of the ASAP7 cells and of the SRAM macro; every other pin is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INVERTER_OR_BUFFER = re.compile(r"^(INV|BUF)x\d+\w*_ASAP7_75t_")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|repeater|buffer)\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
SCAN_NAME = re.compile(r"^(scan_en_buffer_\d+_\d+|scan_en_root|scan_out_buffer_\d+)$")
RAM_GATE = re.compile(r"^u_\w+(\.[\w\[\]]+)*\.u_ram_gate\.u_icg$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

HOLD_KINDS = (
    ("si", "scan input (SI)"),
    ("d", "flop data input (D)"),
    ("wd", "SRAM write data (wd_in)"),
    ("ctrl", "SRAM address and control"),
    ("port", "output port"),
    ("other", "other pins (logic)"),
)

# Release 1.2 figures expected at TT on the workload
ESTIMATES = (
    ("sram", "SRAM power", 32.9, "mW"),
    ("sram_edge", "SRAM clock-edge power", 23.9, "mW"),
    ("logic", "Logic (total less SRAMs)", 25.3, "mW"),
    ("accesses", "SRAM accesses per cycle", 0.68, ""),
)


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: cannot read a number from '{text}'") from None
    if value != value or value in (float("inf"), float("-inf")):
        raise BreakdownError(f"{where}: '{text}' is not a finite number")
    return value


def plain(name):
    return name.replace("\\", "")


# Report and logs

def read_report(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not valid JSON ({error})") from None
    power = report.get("checks", {}).get("power")
    if not power:
        raise BreakdownError(f"{path}: no power check in the report")
    if power.get("status") != "pass":
        raise BreakdownError(f"{path}: the power check did not pass (status {power.get('status')})")
    figures = report.get("figures", {})
    wanted = ["power_mw", "workload_ns"] + [f"{part}_power_mw" for part in COMPONENTS + GROUPS]
    if missing := [key for key in wanted if key not in figures]:
        raise BreakdownError(f"{path}: the report has no figure {', '.join(missing)}")
    return {key: number(figures[key], f"{path} figure {key}") for key in wanted}


def check_power_log(run):
    path = need(run / "power" / "power.log")
    text = path.read_text()
    if error := re.search(r"^Error: (.*)$", text, re.M):
        raise BreakdownError(f"{path}: the timer stopped with '{error[1]}'")
    if not re.search(r"^PINS \d+$", text, re.M) or not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise BreakdownError(f"{path}: no pin count or no end of script, so the power table may be incomplete")
    if missing := re.findall(r"^NO LIBERTY (\S+)$", text, re.M):
        raise BreakdownError(f"{path}: no Liberty for {', '.join(sorted(set(missing)))}")


def read_groups(run):
    path = need(run / "power" / "clocks.log")
    group_of = {}
    counts = collections.Counter()
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("GROUP"):
            match = re.match(r"^GROUP (\w+) (\S+)$", line)
            if not match or match[1] not in GROUPS:
                raise BreakdownError(f"{path}:{line_number}: cannot parse '{line}'")
            # A later line wins, as in the sign-off, so a flop that drives a clock counts as clock.
            group_of[plain(match[2])] = match[1]
            counts[match[1]] += 1
    if not counts["sequential"] or not counts["clock"]:
        raise BreakdownError(f"{path}: no GROUP sequential or GROUP clock lines, so the groups are unknown")
    return group_of


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, 2):
            if len(row) != 6:
                raise BreakdownError(f"{path}:{line}: expected 6 columns, found {len(row)}")
            values = [number(text, f"{path}:{line}") for text in row[2:]]
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise BreakdownError(f"{path}:{line}: {row[0]} has parts that do not add up to its total")
            rows[plain(row[0])] = (row[1], *values)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    activity = {}
    with path.open() as handle:
        for line, text in enumerate(handle, 1):
            text = text.strip()
            # Skip the loop at the end that hands the rates to the timer
            if not text.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise BreakdownError(f"{path}:{line}: cannot parse '{text[:80]}'")
            name = plain(match[1])
            activity[name] = (number(match[2], f"{path}:{line}"), number(match[3], f"{path}:{line}"))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


# Netlist

class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.outputs = set()
        self.loads = collections.defaultdict(list)


def read_netlist(path, top):
    need(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise BreakdownError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise BreakdownError(f"{path}: module {top} has no endmodule")
    body = text[text.find(";", start.end()) + 1:end]
    netlist = Netlist()

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"^\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if not match:
                raise BreakdownError(f"{path}: cannot parse the port declaration '{statement[:80]}'")
            for name in (plain(word.strip()) for word in match[3].split(",")):
                bits = [name] if match[1] is None else [f"{name}[{bit}]" for bit in _range(int(match[1]), int(match[2]))]
                if keyword == "output":
                    netlist.outputs.update(bits)
            continue
        if keyword == "assign":
            raise BreakdownError(f"{path}: assign statements are not handled ('{statement[:80]}')")
        _read_instance(netlist, statement, path)

    if not netlist.cells:
        raise BreakdownError(f"{path}: no cells in module {top}")
    return netlist


def _range(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


def _read_instance(netlist, statement, path):
    match = re.match(r"^(\S+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
    if not match:
        raise BreakdownError(f"{path}: cannot parse the instance '{statement[:80]}'")
    cell, name, connections = match[1], plain(match[2]), match[3]
    netlist.cells[name] = cell
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", connections):
        nets = _nets(expression)
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for offset, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
    netlist.pins[name] = pins
    for pin, net in pins.items():
        if net is None:
            continue
        if pin.split("[")[0] not in OUTPUT_PINS:
            netlist.loads[net].append((name, pin))


def _nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{}").split(",")]
    else:
        parts = [expression]
    nets = []
    for part in parts:
        if not part or re.match(r"^\d+'[bBhHdD]", part):
            nets.append(None)
        elif re.match(r"^[\w$\\]+.*\[\s*\d+\s*:\s*\d+\s*\]$", part):
            raise BreakdownError(f"part-select '{part}' on an instance pin is not handled")
        else:
            nets.append(plain(re.sub(r"\s+", "", part)))
    return nets


# Attribution

def unit_of_name(name):
    head, dot, _ = name.partition(".")
    return head if dot and head.startswith("u_") else None


def attribute_units(netlist, names):
    unit = {name: unit_of_name(name) for name in netlist.cells}
    outputs = {name: [net for pin, net in netlist.pins[name].items() if net and pin.split("[")[0] in OUTPUT_PINS]
               for name in netlist.cells}

    # Walk back from named cells, one level a pass
    changed = True
    while changed:
        changed = False
        for name in netlist.cells:
            if unit[name]:
                continue
            found = set()
            waiting = False
            for net in outputs[name]:
                if net in netlist.outputs:
                    found.add(TOP)
                for load, _ in netlist.loads.get(net, ()):
                    if unit[load]:
                        found.add(unit[load])
                    else:
                        waiting = True
            if waiting or not found:
                continue
            unit[name] = found.pop() if len(found) == 1 else TOP
            changed = True

    return {name: unit.get(name) or TOP for name in names}


def pin_kind(netlist, load, pin):
    cell = netlist.cells[load]
    base = pin.split("[")[0]
    if not STANDARD_CELL.search(cell):
        if base == "wd_in":
            return "wd"
        if base in ("addr_in", "ce_in", "we_in"):
            return "ctrl"
        return "other"
    if FLOP_CELL.match(cell):
        if base == "SI" and cell.startswith("SDF"):
            return "si"
        if base == "D":
            return "d"
    return "other"


def classify_holds(netlist, holds):
    memo = {}

    def served(name, seen):
        if name in memo:
            return memo[name]
        kinds = set()
        for pin, net in netlist.pins[name].items():
            if not net or pin.split("[")[0] not in OUTPUT_PINS:
                continue
            if net in netlist.outputs:
                kinds.add("port")
            for load, load_pin in netlist.loads.get(net, ()):
                # Look through inverters and plain buffers, as the scan flops have only QN and take D inverted
                passes = load in holds or INVERTER_OR_BUFFER.match(netlist.cells[load])
                if passes and load not in seen:
                    kinds |= served(load, seen | {load})
                else:
                    kinds.add(pin_kind(netlist, load, load_pin))
        memo[name] = kinds
        return kinds

    # Rank a buffer that reaches several kinds of pin by the first of them in HOLD_KINDS
    kind_of = {}
    several = 0
    for name in holds:
        kinds = served(name, {name})
        if not kinds:
            raise BreakdownError(f"hold buffer {name} drives nothing in the netlist")
        kind_of[name] = next(key for key, _ in HOLD_KINDS if key in kinds)
        several += len(kinds) > 1
    return kind_of, several


def cell_kind(name, cell, group, hold_kind):
    if group == "macro":
        return "SRAM macros"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("TIE"):
        return "tie cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_") or group == "clock":
        return "clock buffers"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    if name in hold_kind:
        return f"hold buffers: {dict(HOLD_KINDS)[hold_kind[name]]}"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if PORT_NAME.match(name):
        return "port buffers"
    if SCAN_NAME.match(name):
        return "scan-enable and scan-out buffers"
    return "other logic"


KIND_ORDER = ["SRAM macros", "clock buffers", "clock gates", "flip-flops"] + \
    [f"hold buffers: {label}" for _, label in HOLD_KINDS] + \
    ["repair buffers", "port buffers", "scan-enable and scan-out buffers", "spare cells", "tie cells", "other logic"]


# Tables

def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n"


def within(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-12)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by group, unit, cell kind and SRAM.")
    parser.add_argument("--run", required=True, type=Path, help="power run folder, e.g. build/signoff/rev-power")
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist the run measured")
    parser.add_argument("--label", required=True, help="name of the build in the titles")
    parser.add_argument("--top", default="dpd")
    parser.add_argument("--clock", default="core_clk", help="core clock port")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    try:
        text = breakdown(args)
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    if args.out:
        args.out.write_text(text)
        progress(f"wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


def breakdown(args):
    run = args.run
    if not run.is_dir():
        raise BreakdownError(f"missing run folder {run}")
    need(args.netlist)

    # Read the run
    progress(f"reading the report of {run}")
    figures = read_report(run)
    check_power_log(run)
    group_of = read_groups(run)
    progress("reading the power table")
    rows = read_instances(run)
    progress("reading the activity")
    activity = read_activity(run)
    progress(f"reading the netlist {args.netlist}")
    netlist = read_netlist(args.netlist, args.top)

    # Match the table to the netlist
    powered = {name for name, row in rows.items() if row[4] > 0}
    if missing := sorted(powered - netlist.cells.keys()):
        raise BreakdownError(f"{len(missing)} instances of the power table are not in {args.netlist}, e.g. {', '.join(missing[:3])}")
    for name in powered:
        if netlist.cells[name] != rows[name][0]:
            raise BreakdownError(f"{name} is a {rows[name][0]} in the power table and a {netlist.cells[name]} in {args.netlist}")

    # Sort instances into groups
    macros = sorted(name for name, row in rows.items() if not STANDARD_CELL.search(row[0]))
    group = {name: group_of.get(name, "combinational") for name in rows}
    group.update({name: "macro" for name in macros})
    table_total = sum(row[4] for row in rows.values())

    # Place the stated SRAM power
    # The sign-off adds a stated power to each macro (power.macro_mw) that the timer's table lacks, so the
    # table falls short of the report by that much; the gap must sit on the macros alone.
    gap = figures["power_mw"] / 1e3 - table_total
    stated = {}
    if not within(table_total, figures["power_mw"] / 1e3):
        if gap < 0 or not macros:
            raise BreakdownError(f"the power table sums to {mw(table_total)} mW, and the report states {figures['power_mw']:.3f} mW")
        if len({rows[name][0] for name in macros}) > 1:
            raise BreakdownError(f"the report exceeds the power table by {mw(gap)} mW, which cannot be split over macros of several masters")
        stated = {name: gap / len(macros) for name in macros}
        progress(f"the report exceeds the power table by {mw(gap)} mW, taken as stated power of {len(macros)} macros")

    # Sum by group
    sums = {name: [0.0] * 4 + [0] for name in GROUPS}
    for name, row in rows.items():
        entry = sums[group[name]]
        for column in range(4):
            entry[column] += row[column + 1]
        entry[4] += row[4] > 0 or name in stated
    for name, watts in stated.items():
        sums["macro"][3] += watts

    # Check the sums
    failures = []
    report_groups = sum(figures[f"{name}_power_mw"] for name in GROUPS) / 1e3
    if not within(report_groups, figures["power_mw"] / 1e3):
        failures.append(f"the report's groups add up to {mw(report_groups)} mW, and its total is {figures['power_mw']:.3f} mW")
    if not within(table_total + sum(stated.values()), report_groups):
        failures.append(f"the power table with the stated SRAM power adds up to {mw(table_total + sum(stated.values()))} mW, "
                        f"and the report's groups to {mw(report_groups)} mW")
    for name in GROUPS:
        reference = figures[f"{name}_power_mw"] / 1e3
        if abs(sums[name][3] - reference) > max(TOLERANCE * reference, 1e-6):
            failures.append(f"the {name} group sums to {mw(sums[name][3])} mW in the table, and the report states {mw(reference)} mW")
    for index, part in enumerate(COMPONENTS):
        found = sum(row[index + 1] for row in rows.values())
        if not within(found, figures[f"{part}_power_mw"] / 1e3):
            failures.append(f"{part} power sums to {mw(found)} mW in the table, and the report states {figures[f'{part}_power_mw']:.3f} mW")
    if failures:
        raise BreakdownError("the power does not add up: " + "; ".join(failures))
    progress("groups add up to the report's total and to the power table")

    # Attribute cells to units
    progress("attributing cells to units")
    unit = attribute_units(netlist, rows.keys())

    # Classify hold buffers
    holds = {name for name in rows if re.match(r"^hold\d+$", name)}
    hold_kind, several = classify_holds(netlist, holds)
    kind = {name: cell_kind(name, rows[name][0], group[name], hold_kind) for name in rows}

    # Take the core clock period
    if args.clock not in activity or activity[args.clock][0] <= 0:
        raise BreakdownError(f"no toggle rate for the clock port {args.clock} in the activity")
    period_ns = 2e9 / activity[args.clock][0]
    cycles = figures["workload_ns"] / period_ns

    output = [section(f"Power of {args.label} at TT on the workload", "=")]
    output.append(f"Run ``{run}``, netlist ``{args.netlist}``. The workload lasts {figures['workload_ns']:.1f} ns, "
                  f"{cycles:.0f} cycles of {args.clock} at {period_ns * 1e3:.1f} ps. Power in mW.\n")
    if stated:
        output.append(f"The report's total exceeds the timer's table by {mw(gap)} mW: the sign-off adds a stated "
                      f"{mw(gap / len(macros))} mW to each of the {len(macros)} SRAM macros, shown as *Stated*.\n")

    # Write the group table
    total_row = [sum(sums[name][column] for name in GROUPS) for column in range(5)]
    lines = [[name, sums[name][4], mw(sums[name][0]), mw(sums[name][1]), mw(sums[name][2]),
              mw(sums["macro"][3] - sum(sums["macro"][:3])) if name == "macro" and stated else "",
              mw(sums[name][3]), f"{figures[f'{name}_power_mw']:.3f}"] for name in GROUPS]
    lines.append(["total", total_row[4], mw(total_row[0]), mw(total_row[1]), mw(total_row[2]),
                  mw(sum(stated.values())) if stated else "", mw(total_row[3]), f"{figures['power_mw']:.3f}"])
    output.append(section("By group"))
    output.append(table(["Group", "Cells", "Internal", "Switching", "Leakage", "Stated", "Total", "Report"], lines) + "\n")

    # Write the unit table
    by_unit = collections.defaultdict(lambda: [0.0] * 5 + [0])
    for name, row in rows.items():
        entry = by_unit[unit[name]]
        for column in range(4):
            entry[column] += row[column + 1]
        entry[4] += stated.get(name, 0.0)
        entry[5] += row[4] > 0 or name in stated
    grand = table_total + sum(stated.values())
    order = sorted(by_unit, key=lambda name: (name == TOP, -(by_unit[name][3] + by_unit[name][4])))
    lines = [[name, by_unit[name][5], mw(by_unit[name][0]), mw(by_unit[name][1]), mw(by_unit[name][2]),
              mw(by_unit[name][4]) if by_unit[name][4] else "", mw(by_unit[name][3] + by_unit[name][4]),
              f"{100 * (by_unit[name][3] + by_unit[name][4]) / grand:.1f}"]
             for name in order if by_unit[name][5]]
    output.append(section("By unit"))
    output.append("A cell without a unit in its name counts with the unit of every cell it drives, where that is one unit; "
                  f"else, or where it drives a port or nothing, with {TOP}. Cells with no power are left out.\n")
    output.append(table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Stated", "Total", "Share %"], lines) + "\n")

    # Write the kind table
    by_kind = collections.defaultdict(lambda: [0.0] * 5 + [0])
    for name, row in rows.items():
        entry = by_kind[kind[name]]
        for column in range(4):
            entry[column] += row[column + 1]
        entry[4] += stated.get(name, 0.0)
        entry[5] += row[4] > 0 or name in stated
    lines = [[name, by_kind[name][5], mw(by_kind[name][0]), mw(by_kind[name][1]), mw(by_kind[name][2]),
              mw(by_kind[name][4]) if by_kind[name][4] else "", mw(by_kind[name][3] + by_kind[name][4]),
              f"{100 * (by_kind[name][3] + by_kind[name][4]) / grand:.1f}"]
             for name in KIND_ORDER if by_kind[name][5]]
    output.append(section("By cell kind"))
    output.append("A hold buffer, or a chain of them, counts with the kind of pin it ends on, looking through inverters and "
                  f"buffers. {several} of the {len(holds)} hold buffers reach more than one kind, and count with the first "
                  "of them in the order of the table.\n")
    output.append(table(["Kind", "Cells", "Internal", "Switching", "Leakage", "Stated", "Total", "Share %"], lines) + "\n")

    # Write the SRAM table
    progress("summing the SRAMs")
    lines = []
    accesses = 0.0
    edge_power = 0.0
    sram_power = 0.0
    for name in macros:
        clock_pin, enable_pin = f"{name}.clk", f"{name}.ce_in"
        for pin in (clock_pin, enable_pin):
            if pin not in activity:
                raise BreakdownError(f"no activity for the SRAM pin {pin}")
        rate = activity[clock_pin][0]
        duty = activity[enable_pin][1]
        internal = rows[name][1]
        accesses += duty
        edge_power += internal
        total = rows[name][4] + stated.get(name, 0.0)
        sram_power += total
        energy = f"{internal / rate * 1e12:.4f}" if rate > 0 else "no edges"
        lines.append([name, mw(internal), mw(rows[name][2]), mw(rows[name][3]),
                      mw(stated[name]) if stated else "", mw(total),
                      f"{rate:.6g}", f"{rate * period_ns * 1e-9:.3f}", f"{duty:.4f}", energy])
    lines.append(["all", mw(edge_power), mw(sum(rows[name][2] for name in macros)), mw(sum(rows[name][3] for name in macros)),
                  mw(sum(stated.values())) if stated else "", mw(sram_power), "", "", f"{accesses:.4f}", ""])
    output.append(section("SRAMs"))
    output.append(f"Edges count both clock transitions; *Accesses* is the duty of the registered ``ce_in``, the share of "
                  f"cycles with an access. The energy per edge is the internal power over the edge rate, in pJ.\n")
    output.append(table(["Instance", "Internal", "Switching", "Leakage", "Stated", "Total", "Edges/s", "Edges/cycle",
                         "Accesses/cycle", "pJ/edge"], lines) + "\n")

    # List the gated SRAM clocks
    gates = sorted(name for name, cell in netlist.cells.items() if cell.startswith("ICG") and RAM_GATE.match(name))
    output.append(section("Gated SRAM clocks"))
    if not gates:
        output.append("No cell named ``u_*.u_ram_gate.u_icg`` gates an SRAM clock in this netlist.\n")
    else:
        output.append(gated_clocks(netlist, activity, gates, figures["workload_ns"], cycles) + "\n")

    # Check the estimates
    measured = {"sram": sram_power * 1e3, "sram_edge": edge_power * 1e3,
                "logic": (grand - sram_power) * 1e3, "accesses": accesses}
    lines = []
    for key, label, estimate, units in ESTIMATES:
        difference = measured[key] - estimate
        lines.append([label + (f" ({units})" if units else ""), f"{estimate:g}",
                      f"{measured[key]:.3f}", f"{difference:+.3f}", f"{100 * difference / estimate:+.1f}"])
    output.append(section("Estimates against the run"))
    output.append("*SRAM clock-edge power* is measured as the SRAMs' internal power; *Logic* is the total less the SRAMs' "
                  "macro power.\n")
    output.append(table(["Figure", "Estimate", "Measured", "Difference", "Difference %"], lines) + "\n")

    progress("done")
    return "\n".join(output)


def gated_clocks(netlist, activity, gates, workload_ns, cycles):
    lines = []
    for gate in gates:
        net = netlist.pins[gate].get("GCLK")
        if not net:
            raise BreakdownError(f"the clock gate {gate} has no GCLK net")
        sinks = [(load, pin) for load, pin in netlist.loads.get(net, ()) if pin == "clk"
                 and not STANDARD_CELL.search(netlist.cells[load])]
        if not sinks:
            raise BreakdownError(f"the clock gate {gate} drives no SRAM clk pin directly (net {net})")
        if f"{gate}.GCLK" not in activity:
            raise BreakdownError(f"no activity for {gate}.GCLK")
        for load, _ in sinks:
            if f"{load}.clk" not in activity:
                raise BreakdownError(f"no activity for {load}.clk")
            gclk = activity[f"{gate}.GCLK"][0] * workload_ns * 1e-9
            clk = activity[f"{load}.clk"][0] * workload_ns * 1e-9
            enable = activity.get(f"{gate}.ENA")
            lines.append([gate, net, load, f"{gclk:.0f}", f"{clk:.0f}", f"{clk / cycles:.4f}",
                          f"{enable[1]:.4f}" if enable else "not in activity"])
    text = (f"Toggles over the workload ({cycles:.0f} cycles); an ungated SRAM clock toggles twice a cycle.\n\n")
    return text + table(["Gate", "Net", "SRAM", "GCLK toggles", "clk toggles", "clk toggles/cycle", "ENA duty"], lines)


if __name__ == "__main__":
    sys.exit(main())
