# DRC marker comparison between releases
import argparse
import collections
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef"]
MACRO = "fakeram7_256x256"
# sign-off drc settings
WINDOW_UM, PIN_SLACK_UM = 10, 0.00025
SUPPLIES = {"VDD", "VSS"}
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
POINT = re.compile(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")
VALUE = re.compile(r"^(polygon|edge|edge-pair|box): \(.*\)$")


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def rule_name(name):
    # the deck leaves one name blank and doubles others
    name = (name.strip() or "M1.S.2").split(" :")[0]
    return name[:len(name) // 2] if name == name[:len(name) // 2] * 2 else name


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def plain(name):
    return name.replace("\\", "")


class Grid:

    def __init__(self, step=5.0):
        self.step, self.bins = step, collections.defaultdict(list)

    def span(self, box):
        step = self.step
        return [(column, line) for column in range(math.floor(box[0] / step), math.floor(box[2] / step) + 1)
                for line in range(math.floor(box[1] / step), math.floor(box[3] / step) + 1)]

    def add(self, box, tag):
        for key in self.span(box):
            self.bins[key].append((box, tag))

    def near(self, box, distance=0.0):
        query, seen = grow(box, distance), set()
        for key in self.span(query):
            for found, tag in self.bins.get(key, ()):
                if touches(found, query) and (found, tag) not in seen:
                    seen.add((found, tag))
                    yield found, tag


# DRC results
def read_violations(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    markers = []
    for at, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise Failure(f"{path}:{at}: expected a rule and four coordinates, got '{line}'")
        markers.append((words[0], tuple(number(word, f"{path}:{at}") for word in words[1:])))
    if len(set(markers)) != len(markers):
        raise Failure(f"{path} repeats a marker")
    return markers


def read_report_total(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return int(figures["drc_stock_markers"]), int(figures["drc_violations"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no drc_stock_markers and drc_violations figures ({error})") from None


def read_window(lyrdb):
    for partner, must in ((lyrdb.with_suffix(".log"), "DECK FINISHED"), (lyrdb.with_suffix(".log.cmd"), f"/{lyrdb.name}")):
        if not partner.is_file() or must not in partner.read_text():
            raise Failure(f"{partner} is missing or lacks '{must}'")
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"{lyrdb} is not a readable report: {error}") from None
    if root.findtext("top-cell") != "dpd" or root.find("items") is None:
        raise Failure(f"{lyrdb} is no report on dpd")
    items = []
    for at, item in enumerate(root.iterfind("items/item"), 1):
        category, cell = item.findtext("category"), item.findtext("cell")
        if category is None or cell != "dpd":
            raise Failure(f"{lyrdb}: item {at} has category {category!r} and cell {cell!r}")
        values = [value.text or "" for value in item.iterfind("values/value")]
        if not values or not all(VALUE.match(value) for value in values):
            raise Failure(f"{lyrdb}: item {at} has values {values[:2]} of no known shape")
        points = [(float(x), float(y)) for x, y in POINT.findall(" ".join(values))]
        if not points:
            raise Failure(f"{lyrdb}: item {at} has no points")
        x_values, y_values = zip(*points)
        items.append((rule_name(category.strip("'\"")), (min(x_values), min(y_values), max(x_values), max(y_values))))
    if not items:
        raise Failure(f"{lyrdb} holds no marker, so its window cannot be placed")
    return items


def window_grid(die):
    # as numpy.linspace, whose rounding decides markers on window edges
    columns, lines = (math.ceil((die[2] - die[0]) / WINDOW_UM), math.ceil((die[3] - die[1]) / WINDOW_UM))
    x_edges = [die[0] + column * ((die[2] - die[0]) / columns) for column in range(columns)] + [die[2]]
    y_edges = [die[1] + line * ((die[3] - die[1]) / lines) for line in range(lines)] + [die[3]]
    return x_edges, y_edges


def place_window(items, x_edges, y_edges):
    votes = collections.Counter()
    for _, box in items:
        x, y = centre(box)
        column = min(max(0, int((x - x_edges[0]) / (x_edges[1] - x_edges[0]))), len(x_edges) - 2)
        line = min(max(0, int((y - y_edges[0]) / (y_edges[1] - y_edges[0]))), len(y_edges) - 2)
        votes[column, line] += 1
    (column, line), _ = votes.most_common(1)[0]
    return (column, line), (x_edges[column], y_edges[line], x_edges[column + 1], y_edges[line + 1])


def read_release(name, folder, report, die, pin_boxes):
    say(f"[{name}] reading {folder}")
    listed = read_violations(folder / "violations.txt")
    total, judged = read_report_total(report)
    say(f"[{name}] violations.txt: {len(listed)} markers; {report}: drc_stock_markers={total} drc_violations={judged}")
    if len(listed) != total + judged:
        raise Failure(f"{name}: violations.txt holds {len(listed)} markers, the report states {total} + {judged}")
    files = sorted(folder.glob("window*.lyrdb"), key=lambda path: int(path.stem[6:]))
    if not files:
        raise Failure(f"{folder} holds no window reports")
    x_edges, y_edges = window_grid(die)
    kept, windows, outside, on_pins = set(), {}, 0, 0
    # markers the sign-off counts: touching the window, not among the macro pins
    for at, lyrdb in enumerate(files, 1):
        items = read_window(lyrdb)
        square, box = place_window(items, x_edges, y_edges)
        windows[square] = lyrdb.stem
        for rule, marker in items:
            if not touches(marker, box):
                outside += 1
            elif any(rule.startswith(layer) and pin[0] <= marker[0] and pin[1] <= marker[1]
                     and marker[2] <= pin[2] and marker[3] <= pin[3] for layer, pin in pin_boxes):
                on_pins += 1
            else:
                kept.add((rule, marker))
        if at % 20 == 0 or at == len(files):
            say(f"[{name}] {at} of {len(files)} window reports read")
    if len(windows) != len(files):
        raise Failure(f"{name}: two window reports fall on the same grid square")
    say(f"[{name}] {len(kept)} markers in their windows; {outside} left out beyond the window edge, {on_pins} on macro pins")
    if kept != set(listed):
        raise Failure(f"{name}: the window reports give {len(kept)} markers, violations.txt {len(listed)}; "
                      f"{len(kept - set(listed))} only in the reports, {len(set(listed) - kept)} only in the list")
    return listed, windows


# layouts
def read_sizes():
    sizes, macro = {}, None
    for name in CELL_LEFS:
        path = KIT_LEF / name
        if not path.is_file():
            raise Failure(f"{path} is missing")
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_macro_pins():
    path, boxes, layer, in_pin = KIT_LEF / f"{MACRO}.lef", {}, None, False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] in (["PIN"], ["OBS"]):
            in_pin = words[0] == "PIN"
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and in_pin:
            rect = [number(word, str(path)) for word in words[1:5]]
            old = boxes.get(layer, rect)
            boxes[layer] = [min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3])]
    return boxes


def statements(lines, section):
    inside, words = False, []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            if words:
                raise Failure(f"DEF section {section} ends inside a statement")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] != "-":
                raise Failure(f"DEF section {section}: cannot parse '{' '.join(words[:8])}'")
            yield words[:-1]
            words = []
    raise Failure(f"DEF section {section} is missing or not ended")


def cell_box(x, y, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (x, y, x + width, y + height)


def parse_route(words, at, scale, where):
    boxes, segments, last, layer = [], [], None, None
    while at < len(words) and words[at] != "+":
        word = words[at]
        if word == "NEW":
            layer, last, at = words[at + 1], None, at + 2
        elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer, last, at = words[at + 1], None, at + 2
        elif word in ("TAPER",):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "(":
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) not in (2, 3):
                raise Failure(f"{where}: point {values}")
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            if last is not None:
                boxes.append((layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
            else:
                boxes.append((layer, (x, y, x, y)))
            segments.append((layer, last, (x, y)))
            last, at = (x, y), end + 1
        elif word == "RECT":
            if words[at + 1] != "(" or words[at + 6] != ")" or last is None:
                raise Failure(f"{where}: RECT at word {at}")
            left, bottom, right, top = (int(value) / scale for value in words[at + 2:at + 6])
            boxes.append((layer, (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)))
            segments.append((layer, "RECT", last, (left, bottom, right, top)))
            at += 7
        elif word == "VIRTUAL":
            end = words.index(")", at)
            last, at = (int(words[at + 2]) / scale, int(words[at + 3]) / scale), end + 1
        elif re.match(r"^[A-Za-z]\w*$", word) and last is not None:
            segments.append((layer, word, last))
            boxes.append((word, (last[0], last[1], last[0], last[1])))
            at += 1
        else:
            raise Failure(f"{where}: cannot parse routing word '{word}'")
    return boxes, frozenset(segments), at


def read_def(path, sizes, name):
    say(f"[{name}] reading {path}")
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    scale = die = None
    for line in lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(word) for word in re.findall(r"-?\d+", line)]
            die = tuple(value / scale for value in values[:4])
    if scale is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA in its header")
    cells = {}
    for words in statements(lines, "COMPONENTS"):
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if not match:
            raise Failure(f"{path}: component {words[1]} is not placed")
        if words[2] not in sizes:
            raise Failure(f"{path}: component {words[1]} has master {words[2]}, which the kit's LEFs lack")
        x, y = int(match[2]) / scale, int(match[3]) / scale
        cells[plain(words[1])] = (words[2], cell_box(x, y, match[4], sizes[words[2]]), match[4])
    nets, routes = {}, {}
    for words in statements(lines, "NETS"):
        net, at, boxes, signature = plain(words[1]), 2, [], frozenset()
        while at < len(words):
            if words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                found, more, at = parse_route(words, at + 1, scale, f"{path}: net {net}")
                boxes += found
                signature |= more
            else:
                at += 1
        nets[net], routes[net] = boxes, signature
    special = "\n".join(line for line in _section(lines, "SPECIALNETS"))
    say(f"[{name}] die {die}, {len(cells)} components, {len(nets)} nets, {sum(map(len, nets.values()))} routing shapes")
    return {"die": die, "cells": cells, "nets": nets, "routes": routes, "special": special}


def _section(lines, section):
    inside = False
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        if inside:
            yield line
            if line.startswith("END " + section):
                return
    raise Failure(f"DEF section {section} is missing")


# ECO inputs
def read_patch(folder):
    report, listed, touched = folder / "patch.rpt", folder / "new_cells.txt", folder / "touched_nets.txt"
    for path in (report, listed, touched):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    text = report.read_text()
    stated = {}
    for key in ("registers added", "gates added", "cells removed"):
        match = re.search(rf"^{key}\s+(\d+)$", text, re.M)
        if not match:
            raise Failure(f"{report}: no '{key}' line")
        stated[key] = int(match[1])
    sections = {title: [] for title in ("Registers added", "Cells removed", "Gates added")}
    current = None
    for line in text.splitlines():
        if line and not line.startswith(" "):
            current = next((title for title in sections if line.startswith(title)), None)
        elif line.strip() and current:
            sections[current].append(line.split())
    registers = {plain(words[0]) for words in sections["Registers added"]}
    removed = {plain(words[0]) for words in sections["Cells removed"]}
    gates = sum(int(words[0]) for words in sections["Gates added"])
    if (len(registers), gates, len(removed)) != (stated["registers added"], stated["gates added"], stated["cells removed"]):
        raise Failure(f"{report}: lists {len(registers)} registers, {gates} gates, {len(removed)} removed cells, "
                      f"against its stated {stated}")
    new = {plain(line.strip()) for line in listed.read_text().splitlines() if line.strip()}
    if len(new) != gates + len(registers) or not registers <= new:
        raise Failure(f"{listed}: {len(new)} names, against {gates} gates and {len(registers)} registers in {report}")
    nets = {plain(line.strip()) for line in touched.read_text().splitlines() if line.strip()}
    say(f"[eco] {len(new)} new cells and {len(removed)} removed in {report.name}; {len(nets)} touched nets")
    return new, removed, nets


def read_edit(touched, cells):
    if not touched.is_file():
        raise Failure(f"{touched} is missing")
    nets = set()
    for at, line in enumerate(touched.read_text().splitlines(), 1):
        words = line.split()
        if len(words) > 1:
            raise Failure(f"{touched}:{at}: expected one net name, got '{line}'")
        nets.update(plain(word) for word in words)
    if not nets:
        raise Failure(f"{touched} names no net")
    if not cells:
        raise Failure("a metal-only edit needs the cells it changed (--changed-cells)")
    say(f"[eco] {len(cells)} changed cells named; {len(nets)} touched nets in {touched.name}")
    return {plain(name) for name in cells}, nets


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


# matching
def match(old, new, distance):
    exact = set(old) & set(new)
    rest_old, rest_new = [m for m in old if m not in exact], [m for m in new if m not in exact]
    pairs = []
    for at_old, (rule, box) in enumerate(rest_old):
        x, y = centre(box)
        for at_new, (other_rule, other) in enumerate(rest_new):
            if other_rule == rule:
                other_x, other_y = centre(other)
                distance_apart = math.hypot(x - other_x, y - other_y)
                if distance_apart <= distance:
                    pairs.append((distance_apart, at_old, at_new))
    used_old, used_new, near = set(), set(), []
    for distance_apart, at_old, at_new in sorted(pairs):
        if at_old not in used_old and at_new not in used_new:
            used_old.add(at_old)
            used_new.add(at_new)
            near.append(distance_apart)
    gone = [m for at, m in enumerate(rest_old) if at not in used_old]
    added = [m for at, m in enumerate(rest_new) if at not in used_new]
    return len(exact), near, gone, added


def by_rule(markers):
    found = collections.defaultdict(list)
    for rule, box in markers:
        found[rule].append((rule, box))
    return found


def gap(a, b):
    return math.hypot(max(0.0, a[0] - b[2], b[0] - a[2]), max(0.0, a[1] - b[3], b[1] - a[3]))


def rule_layers(rule):
    metal = re.match(r"^M([2-9])\.", rule)
    via = re.match(r"^V([1-8])\.M(\d)\.", rule)
    if metal:
        return {f"M{metal[1]}"}
    if via:
        low = int(via[1])
        return {f"VIA{low}{low + 1}", f"M{low}", f"M{via[2]}"}
    return set()


def cause(grid, box, margin, rule):
    found = [(gap(box, other), tag) for other, tag in grid.near(box, margin)]
    if not found:
        return None
    layers = rule_layers(rule)
    wires = [(distance, tag) for distance, tag in found if tag[0] == "touched net" and tag[2] in layers]
    if wires:
        distance, tag = min(wires)
        return f"touched net wire on {'/'.join(sorted(layers))}" + (" (at it)" if distance == 0 else "")
    distance, (kind, group, master) = min(found)
    if kind == "touched net":
        return f"touched net wire on {master}, not the rule's layers" + (" (at it)" if distance == 0 else "")
    return f"{kind} {group} {master}".replace("  ", " ") + (" (at it)" if distance == 0 else "")


def closest(grid, box, margin):
    found = [(gap(box, other), tag) for other, tag in grid.near(box, margin)]
    return min(found) if found else None


def coverage(grid, windows, margin, step=0.25):
    inside = total = 0
    for box in windows:
        columns, lines = round((box[2] - box[0]) / step), round((box[3] - box[1]) / step)
        for column in range(columns):
            for line in range(lines):
                x = box[0] + (column + 0.5) * (box[2] - box[0]) / columns
                y = box[1] + (line + 0.5) * (box[3] - box[1]) / lines
                total += 1
                inside += any(True for _ in grid.near((x, y, x, y), margin))
    return inside / total


# what lies at a marker
def describe(box, layout, other, touched, near):
    cells = [(name, layout["cells"][name][0]) for _, name in layout["cell_grid"].near(box, near)]
    changed_fill = sorted(name for name, master in cells
                          if is_fill(master) and other["cells"].get(name) != layout["cells"][name])
    nets = sorted({name for _, name in layout["wire_grid"].near(box, near)})
    rerouted = [net for net in nets if net not in touched and net in other["routes"] and layout["routes"][net] != other["routes"][net]]
    only_here = [net for net in nets if net not in touched and net not in other["routes"]]
    old_touched = [net for net in nets if net in touched]
    if changed_fill and rerouted:
        kind = "fill and routing changed"
    elif changed_fill:
        kind = "fill changed"
    elif rerouted:
        kind = "rerouted net, not touched"
    elif only_here:
        kind = "net of one release only, not in the touched list"
    elif old_touched:
        kind = "touched net's wire"
    else:
        kind = "no change within reach"
    masters = collections.Counter(master for _, master in cells)
    detail = (f"cells {', '.join(f'{n}x{m}' for m, n in masters.most_common(3)) or 'none'}"
              f"; changed fill {', '.join(changed_fill[:2]) or 'none'}"
              f"; nets {', '.join(nets[:3]) or 'none'}{' (rerouted: ' + ', '.join(rerouted[:2]) + ')' if rerouted else ''}")
    return kind, detail


def main():
    parser = argparse.ArgumentParser(description="Compare the DRC markers of two releases and place the difference.")
    parser.add_argument("--old-name", default="1.0")
    parser.add_argument("--new-name", default="1.1")
    parser.add_argument("--old-drc", type=Path, default=Path("build/signoff/dpd/drc"))
    parser.add_argument("--old-report", type=Path, default=Path("build/signoff/dpd/report.json"))
    parser.add_argument("--new-drc", type=Path, default=Path("build/signoff/dpd_min_conf/drc"))
    parser.add_argument("--new-report", type=Path, default=Path("build/signoff/dpd_min_conf/report.json"))
    parser.add_argument("--old-def", type=Path, default=Path("build/dpd/final/dpd.def"))
    parser.add_argument("--new-def", type=Path, default=Path("build/dpd_min_conf/final/dpd.def"))
    parser.add_argument("--patch", type=Path, help="a functional ECO's patch folder (build/dpd_min_conf/eco_patch)")
    parser.add_argument("--touched-nets", type=Path, help="a metal-only edit's list of touched nets, in place of --patch")
    parser.add_argument("--changed-cells", nargs="+", default=[], help="the cells that a metal-only edit rewired")
    parser.add_argument("--margin", type=float, default=1.0, help="growth of the ECO boxes, um")
    parser.add_argument("--near", type=float, default=0.1, help="largest centre distance of a near match, um")
    parser.add_argument("--reach", type=float, default=0.1, help="distance at which a cell or wire counts as at a marker, um")
    parser.add_argument("--list", type=int, default=400, help="most markers listed one by one")
    options = parser.parse_args()
    old_name, new_name = options.old_name, options.new_name
    if options.touched_nets and options.patch:
        parser.error("give either --patch or --touched-nets")
    if options.changed_cells and not options.touched_nets:
        parser.error("--changed-cells goes with --touched-nets")
    if not options.touched_nets and not options.patch:
        options.patch = Path("build/dpd_min_conf/eco_patch")

    # layouts
    sizes = read_sizes()
    old_layout = read_def(options.old_def, sizes, old_name)
    new_layout = read_def(options.new_def, sizes, new_name)
    if old_layout["die"] != new_layout["die"]:
        raise Failure(f"the die differs: {old_layout['die']} and {new_layout['die']}")
    die = new_layout["die"]
    special_same = old_layout["special"] == new_layout["special"]
    say(f"[layout] supply wiring (SPECIALNETS) {'identical' if special_same else 'DIFFERS'} between the releases")

    # macro pins
    pins, pin_boxes = read_macro_pins(), []
    for name, (master, box, orient) in new_layout["cells"].items():
        if master == MACRO:
            if old_layout["cells"].get(name) != (master, box, orient):
                raise Failure(f"macro {name} differs between the releases")
            if orient not in ("N", "FN"):
                raise Failure(f"macro {name} has orientation {orient}, which this script does not map")
            width, mirrored = box[2] - box[0], orient == "FN"
            for layer, rect in pins.items():
                left, right = (width - rect[2], width - rect[0]) if mirrored else (rect[0], rect[2])
                pin_boxes.append((layer + ".", grow((box[0] + left, box[1] + rect[1], box[0] + right, box[1] + rect[3]), PIN_SLACK_UM)))
    say(f"[layout] {len(pin_boxes)} macro pin boxes")

    # DRC results
    old_markers, old_windows = read_release(old_name, options.old_drc, options.old_report, die, pin_boxes)
    new_markers, new_windows = read_release(new_name, options.new_drc, options.new_report, die, pin_boxes)
    if set(old_windows) != set(new_windows):
        raise Failure(f"the releases were checked on different windows: {len(set(old_windows) ^ set(new_windows))} differ")
    say(f"[drc] both releases checked on the same {len(new_windows)} windows of {WINDOW_UM} um")

    # ECO area
    added = {name for name in new_layout["cells"].keys() - old_layout["cells"].keys() if not is_fill(new_layout["cells"][name][0])}
    gone_cells = {name for name in old_layout["cells"].keys() - new_layout["cells"].keys() if not is_fill(old_layout["cells"][name][0])}
    moved = [name for name in old_layout["cells"].keys() & new_layout["cells"].keys()
             if not is_fill(old_layout["cells"][name][0]) and old_layout["cells"][name] != new_layout["cells"][name]]
    eco = Grid()
    if options.touched_nets:
        changed, touched = read_edit(options.touched_nets, options.changed_cells)
        absent = sorted(changed - (new_layout["cells"].keys() & old_layout["cells"].keys()))
        if absent:
            raise Failure(f"changed cells not placed in both DEFs: {', '.join(absent)}")
        say(f"[eco] {len(changed)} changed cells ({', '.join(sorted({new_layout['cells'][n][0] for n in changed}))}); "
            f"{len(added)} cells added and {len(gone_cells)} removed in the {new_name} DEF; "
            f"{len(moved)} kept cells moved or resized")
        for name in changed:
            eco.add(new_layout["cells"][name][1], ("changed cell", "", new_layout["cells"][name][0]))
        area = f"changed, new and removed cells and touched signal nets' {new_name} routing"
    else:
        new_names, removed_names, touched = read_patch(options.patch)
        spares = {name for name in added if name.startswith("spare_")}
        if not new_names <= added:
            raise Failure(f"{len(new_names - added)} new cells of the patch are not new in the {new_name} DEF")
        if removed_names != gone_cells:
            raise Failure(f"removed cells: {len(removed_names)} in the patch report, {len(gone_cells)} gone from the DEF")
        others = collections.Counter(re.sub(r"[\d_]+$", "", name) for name in added - new_names - spares)
        say(f"[eco] new cells in the DEF: {len(new_names)} of the patch, {len(spares)} spares, "
            f"{sum(others.values())} more ({', '.join(f'{k} {v}' for k, v in others.most_common())}); "
            f"{len(gone_cells)} removed; {len(moved)} kept cells moved or resized")
        area = f"new and removed cells and touched signal nets' {new_name} routing"
    for name in added:
        group = "" if options.touched_nets else "spare" if name in spares else "patch" if name in new_names else "repair"
        eco.add(new_layout["cells"][name][1], ("new cell", group, new_layout["cells"][name][0]))
    for name in gone_cells:
        eco.add(old_layout["cells"][name][1], ("removed cell", "", old_layout["cells"][name][0]))
    missing = sorted(touched - new_layout["nets"].keys() - SUPPLIES)
    # supply nets are excluded: their wiring spans the die and did not change
    routed = 0
    for net in touched - SUPPLIES:
        for layer, box in new_layout["nets"].get(net, ()):
            eco.add(box, ("touched net", "", layer))
            routed += 1
    rerouted = [net for net in new_layout["routes"].keys() & old_layout["routes"].keys()
                if new_layout["routes"][net] != old_layout["routes"][net]]
    say(f"[eco] {routed} routing shapes of {len(touched - SUPPLIES)} touched signal nets "
        f"({len(missing)} absent from the {new_name} DEF); {len(rerouted)} nets in both DEFs have changed routing, "
        f"{len([n for n in rerouted if n not in touched])} of them not touched; margin {options.margin} um")

    # baseline of the ECO area
    window_boxes = []
    x_edges, y_edges = window_grid(die)
    for column, line in sorted(new_windows):
        window_boxes.append((x_edges[column], y_edges[line], x_edges[column + 1], y_edges[line + 1]))
    share = coverage(eco, window_boxes, options.margin)
    for name, markers in ((old_name, old_markers), (new_name, new_markers)):
        within = sum(1 for _, box in markers if closest(eco, box, options.margin))
        say(f"[eco] {name}: {within} of {len(markers)} markers ({100 * within / len(markers):.1f}%) lie in the ECO area")
    say(f"[eco] the ECO area covers {100 * share:.1f}% of the checked windows' area (lattice of 0.25 um)")

    # spatial indexes for descriptions
    for layout in (old_layout, new_layout):
        layout["cell_grid"], layout["wire_grid"] = Grid(2.0), Grid(2.0)
        for name, (_, box, _) in layout["cells"].items():
            layout["cell_grid"].add(box, name)
        for net, boxes in layout["nets"].items():
            if net not in SUPPLIES:
                for _, box in boxes:
                    layout["wire_grid"].add(box, net)
    say("[layout] indexes built")

    # matching per rule
    old_by, new_by = by_rule(old_markers), by_rule(new_markers)
    rows, near_gaps, listed, kinds, reasons = [], [], [], collections.Counter(), collections.Counter()
    for rule in sorted(old_by.keys() | new_by.keys()):
        exact, near, gone, fresh = match(old_by.get(rule, []), new_by.get(rule, []), options.near)
        near_gaps += near
        counts = collections.Counter()
        for status, markers, layout, other in (("new", fresh, new_layout, old_layout), ("gone", gone, old_layout, new_layout)):
            for _, box in markers:
                why = cause(eco, box, options.margin, rule)
                kind, detail = describe(box, layout, other, touched, options.reach)
                kinds[rule, status, kind, "inside" if why else "outside"] += 1
                if why:
                    counts[status, "inside"] += 1
                    reasons[rule, status, why] += 1
                else:
                    counts[status, "outside"] += 1
                    listed.append(f"{status:4} {rule:12} ({centre(box)[0]:8.3f}, {centre(box)[1]:8.3f})  {kind}: {detail}")
        rows.append((rule, len(old_by.get(rule, [])), len(new_by.get(rule, [])), exact, len(near), counts))
        say(f"[match] {rule}: {exact} exact, {len(near)} near, {len(fresh)} new, {len(gone)} gone")

    # report
    say("")
    say(f"Per rule (ECO area: {area}, grown by {options.margin} um;"
        f" near match: same rule, centres within {options.near} um)")
    header = f"{'rule':14} {old_name:>7} {new_name:>7} {'net':>6} {'exact':>7} {'near':>5} {'new in':>7} {'new out':>8} {'gone in':>8} {'gone out':>9}"
    say(header)
    say("-" * len(header))
    sums = [0] * 9
    for rule, old_count, new_count, exact, near, counts in rows:
        values = [old_count, new_count, new_count - old_count, exact, near, counts["new", "inside"], counts["new", "outside"],
                  counts["gone", "inside"], counts["gone", "outside"]]
        sums = [a + b for a, b in zip(sums, values)]
        say(f"{rule:14} {values[0]:7} {values[1]:7} {values[2]:+6} {values[3]:7} {values[4]:5} {values[5]:7} {values[6]:8} {values[7]:8} {values[8]:9}")
    say("-" * len(header))
    say(f"{'total':14} {sums[0]:7} {sums[1]:7} {sums[2]:+6} {sums[3]:7} {sums[4]:5} {sums[5]:7} {sums[6]:8} {sums[7]:8} {sums[8]:9}")
    for rule, old_count, new_count, exact, near, counts in rows:
        if old_count != exact + near + counts["gone", "inside"] + counts["gone", "outside"] or \
                new_count != exact + near + counts["new", "inside"] + counts["new", "outside"]:
            raise Failure(f"{rule}: the matched and unmatched markers do not add up to the counts")
    if near_gaps:
        say(f"near matches: {len(near_gaps)}, centre distance {min(near_gaps):.4f} to {max(near_gaps):.4f} um")
    say("")
    say("Inside the ECO area, by cause: a touched net's wire on the rule's layers, else the closest ECO shape"
        " ('at it': the marker touches that shape)")
    for (rule, status, reason), count in sorted(reasons.items()):
        say(f"  {rule:14} {status:4} {count:5}  {reason}")
    say("")
    say(f"All unmatched markers, by what changed within {options.reach} um (new: {new_name} layout against {old_name}; gone: {old_name} against {new_name})")
    say(f"  {'rule':14} {'':4} {'inside':>6} {'outside':>7}  what changed there")
    for rule, status, kind in sorted({key[:3] for key in kinds}):
        say(f"  {rule:14} {status:4} {kinds[rule, status, kind, 'inside']:6} {kinds[rule, status, kind, 'outside']:7}  {kind}")
    say("")
    say(f"Markers outside the ECO area ({len(listed)}; first {min(len(listed), options.list)} listed)")
    for line in listed[:options.list]:
        say("  " + line)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"drc_compare: FAILED: {error}", file=sys.stderr, flush=True)
        sys.exit(1)
