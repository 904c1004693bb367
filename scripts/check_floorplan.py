#!/usr/bin/env python3
"""Floorplan and scan check of the placed dpd layout."""

import argparse
import collections
import math
import os
import re
import sys

SRAM_MASTER = "fakeram7_256x256"
SRAM_PAIRS = [("u_lb0", "u_lb1"), ("u_lb2", "u_lb3"), ("u_lb4", "u_lb5"), ("u_cs0", "u_cs1")]
LINE_CHANNEL = (9.0, 15.0)
CELL_CHANNEL = (18.0, 30.0)
PAIR_GAP = (1.5, 2.5)
OUTLINE = (330.048, 165.240)
CORE_MARGIN = 1.08
UTILIZATION = (0.51, 0.53)
ASPECT = (1.96, 2.04)
RESERVED_OFFSET = 0.016
RESERVED_PITCH = 0.192
SITE_WIDTH = 0.054
RESERVED_KEEPOUT = 0.048
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
SCAN_CHAINS = 8
RESETS = ("core_rst_n", "chain_rst_n", "ring_rst_n")
KEEPOUT = (1.0, 1.08)

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def statements(path):
    """DEF or LEF text as a list of token lists, one per statement."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    result, current = [], []
    closing = False
    for token in text.split():
        if closing:
            result.append(["END", token])
            closing = False
        elif token == "END" and not current:
            closing = True
        elif token == ";":
            result.append(current)
            current = []
        else:
            current.append(token)
    if current:
        result.append(current)
    return result


class Lef:
    def __init__(self):
        self.macros = {}
        self.vias = {}

    def read(self, path):
        with open(path) as handle:
            lines = [re.sub(r"#.*", "", line).split() for line in handle]
        macro = pin = via = None
        layer = None
        for words in lines:
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
                self.macros[words[1]] = macro
            elif key == "VIA" and macro is None:
                via = words[1]
                self.vias[via] = []
            elif key == "END" and len(words) > 1:
                if macro is not None and words[1] in self.macros and self.macros[words[1]] is macro:
                    macro = None
                elif via is not None and words[1] == via:
                    via = None
                elif pin is not None and words[1] == pin:
                    pin = None
            elif macro is not None:
                if key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    macro["pins"][pin]["use"] = words[1]
            elif via is not None:
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    box = [float(value) for value in words[1:5]]
                    self.vias[via].append((layer, box))


def point_list(tokens, start):
    """Coordinates of '( x y )' groups from start; '*' repeats the last value."""
    points, index, last = [], start, [0, 0]
    while index < len(tokens) and tokens[index] == "(":
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        point = [last[0] if values[0] == "*" else int(values[0]),
                 last[1] if values[1] == "*" else int(values[1])]
        points.append(point)
        last = point
    return points, index


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = collections.defaultdict(list)
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.nets = {}
        self.signal_shapes = []
        section = None
        for tokens in statements(path):
            if not tokens:
                continue
            head = tokens[0]
            if head == "END" and len(tokens) > 1 and tokens[1] in (
                    "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = None
                continue
            if head in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = head
                continue
            if section is None:
                self.header(tokens)
            elif section == "VIAS":
                self.via(tokens)
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "BLOCKAGES":
                self.blockage(tokens)
            elif section == "SPECIALNETS":
                self.net(tokens, special=True)
            elif section == "NETS":
                self.net(tokens, special=False)

    def um(self, value):
        return value / self.units

    def header(self, tokens):
        if tokens[0] == "UNITS":
            self.units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            points, _ = point_list(tokens, 1)
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif tokens[0] == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count, step = int(tokens[7]), int(tokens[11])
            self.rows.append((x, y, x + count * step))
        elif tokens[0] == "TRACKS":
            self.tracks[(tokens[-1], tokens[1])].append(
                (int(tokens[2]), int(tokens[4]), int(tokens[6])))

    def via(self, tokens):
        name = tokens[1]
        shapes = []
        if "VIARULE" in tokens:
            values = {}
            index = 2
            while index < len(tokens):
                if tokens[index] == "+":
                    key = tokens[index + 1]
                    index += 2
                    args = []
                    while index < len(tokens) and tokens[index] != "+":
                        args.append(tokens[index])
                        index += 1
                    values[key] = args
                else:
                    index += 1
            cut_x, cut_y = (int(v) for v in values["CUTSIZE"])
            space_x, space_y = (int(v) for v in values["CUTSPACING"])
            rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"]))
            bottom, _, top = values["LAYERS"]
            enclosure = [int(v) for v in values["ENCLOSURE"]]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                shapes.append((layer, [-width / 2 - ex, -height / 2 - ey, width / 2 + ex, height / 2 + ey]))
        else:
            index = 2
            while index < len(tokens):
                if tokens[index] == "RECT":
                    layer = tokens[index + 1]
                    points, index = point_list(tokens, index + 2)
                    shapes.append((layer, [points[0][0], points[0][1], points[1][0], points[1][1]]))
                else:
                    index += 1
        self.vias[name] = shapes

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        status, location, orient = None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                status = token
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                orient = tokens[index + 5]
        self.components[name] = {"master": master, "status": status, "location": location,
                                 "orient": orient}

    def pin(self, tokens):
        name = tokens[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        index = 2
        layer, box = None, None
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                points, index = point_list(tokens, index + 2)
                box = (points[0][0], points[0][1], points[1][0], points[1][1])
                pin["ports"].append({"layer": layer, "box": box, "location": None})
                continue
            elif token in ("PLACED", "FIXED", "COVER"):
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                for port in pin["ports"]:
                    if port["location"] is None:
                        port["location"] = location
            index += 1
        self.pins[name] = pin

    def blockage(self, tokens):
        if tokens[1] == "LAYER":
            index = tokens.index("RECT")
            points, _ = point_list(tokens, index + 1)
            self.blockages.append((tokens[2], (points[0][0], points[0][1], points[1][0], points[1][1])))

    def net(self, tokens, special):
        name = tokens[1]
        terms = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            terms.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        shapes = self.special_shapes if special else self.signal_shapes
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                index = self.route(tokens, index + 1, name, shapes, special)
            else:
                index += 1
        if not special:
            self.nets[name] = terms

    def route(self, tokens, index, net, shapes, special):
        layer = tokens[index]
        index += 1
        width = None
        if special and index < len(tokens) and tokens[index].lstrip("-").isdigit():
            width = int(tokens[index])
            index += 1
        while index < len(tokens) and tokens[index] in ("+",):
            index += 3 if tokens[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        if index < len(tokens) and tokens[index] == "RECT":
            points, index = point_list(tokens, index + 1)
            box = [points[0][0], points[0][1], points[1][0], points[1][1]]
            shapes.append((net, layer, box, "patch"))
            return index
        points, index = point_list(tokens, index)
        if index < len(tokens) and tokens[index] == "RECT" and points:
            offsets = [int(value) for value in tokens[index + 2:index + 6]]
            x, y = points[-1]
            shapes.append((net, layer, [x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]],
                           "patch"))
            return index + 7
        if width is None:
            width = LAYER_WIDTH.get(layer, 0)
        half = width / 2
        for first, second in zip(points, points[1:]):
            box = [min(first[0], second[0]) - (half if first[0] == second[0] else 0),
                   min(first[1], second[1]) - (half if first[1] == second[1] else 0),
                   max(first[0], second[0]) + (half if first[0] == second[0] else 0),
                   max(first[1], second[1]) + (half if first[1] == second[1] else 0)]
            shapes.append((net, layer, box, "wire"))
        if index < len(tokens) and tokens[index] not in ("NEW", "+", "(", ";"):
            via = tokens[index]
            at = points[-1] if points else [0, 0]
            index += 1
            count = (1, 1, 0, 0)
            if index < len(tokens) and tokens[index] == "DO":
                count = (int(tokens[index + 1]), int(tokens[index + 3]),
                         int(tokens[index + 5]), int(tokens[index + 6]))
                index += 7
            for column in range(count[0]):
                for row in range(count[1]):
                    origin = (at[0] + column * count[2], at[1] + row * count[3])
                    for via_layer, rect in self.via_shapes(via):
                        shapes.append((net, via_layer, [origin[0] + rect[0], origin[1] + rect[1],
                                                        origin[0] + rect[2], origin[1] + rect[3]], "via"))
        return index

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        return [(layer, [value * self.units for value in box]) for layer, box in LEF.vias.get(name, [])]


LEF = Lef()
LAYER_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def core_box(layout):
    xs0 = [row[0] for row in layout.rows]
    xs1 = [row[2] for row in layout.rows]
    ys = [row[1] for row in layout.rows]
    row_height = min(b - a for a, b in zip(sorted(set(ys)), sorted(set(ys))[1:]))
    return (min(xs0), min(ys), max(xs1), max(ys) + row_height)


def area_of(layout, skip=lambda component: False):
    standard = macros = 0.0
    for name, component in layout.components.items():
        macro = LEF.macros.get(component["master"])
        if macro is None:
            raise SystemExit(f"FAIL lef: no LEF view of {component['master']}")
        if skip(component):
            continue
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macros += area
        else:
            standard += area
    return standard, macros


def check_outline(floorplan, placed, outline, aspect, utilization_band):
    x0, y0, x1, y1 = (placed.um(value) for value in placed.die)
    width, height = x1 - x0, y1 - y0
    report(aspect[0] <= width / height <= aspect[1] and width > height, "outline",
           f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1, long side east-west")
    for label, layout in (("floorplan", floorplan), ("placed", placed)):
        die = [layout.um(value) for value in layout.die]
        core = [layout.um(value) for value in core_box(layout)]
        margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
        report(all(abs(a - b) < 0.0005 for a, b in zip(die, (0, 0) + outline))
               and all(abs(m - CORE_MARGIN) < 0.0005 for m in margins), f"frozen outline at {label}",
               f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um against {outline[0]:.3f} x {outline[1]:.3f}, "
               f"core margins {' '.join(f'{m:.3f}' for m in margins)} um against {CORE_MARGIN:.3f}")
    period = round(width / RESERVED_PITCH, 6)
    sites = round(width / SITE_WIDTH, 6)
    report(abs(period - round(period)) < 1e-6 and abs(sites - round(sites)) < 1e-6, "outline width",
           f"{width:.3f} um is {period:g} reserved M7 periods and {sites:g} sites")
    for label, layout in (("floorplan", floorplan), ("placed", placed)):
        core = core_box(layout)
        core_area = placed.um(core[2] - core[0]) * placed.um(core[3] - core[1])
        standard, macros = area_of(layout)
        utilization = (standard + macros) / core_area
        if label == "floorplan":
            report(utilization_band[0] <= utilization <= utilization_band[1], "utilization at floorplan",
                   f"{100 * utilization:.1f}% ({standard:.0f} um2 of cells and taps, {macros:.0f} um2 of "
                   f"SRAM over {core_area:.0f} um2 of core)")
        else:
            print(f"INFO utilization placed: {100 * utilization:.1f}% ({standard:.0f} um2 of cells and taps)")


def find_sram(layout, srams, name):
    found = [inst for inst in srams if re.search(rf"(^|[./]){name}([./]|$)", inst.replace("\\", ""))]
    return found


def check_keepouts(layout, srams, width, height):
    """No standard cell may stand inside the keep-out ring around an SRAM."""
    keepouts = []
    for name in srams:
        x, y = (layout.um(value) for value in layout.components[name]["location"])
        keepouts.append((x - KEEPOUT[0], y - KEEPOUT[1], x + width + KEEPOUT[0], y + height + KEEPOUT[1]))
    inside = []
    for name, component in layout.components.items():
        master = component["master"]
        if master == SRAM_MASTER or component["location"] is None or master not in LEF.macros:
            continue
        cell_width, cell_height = LEF.macros[master]["size"]
        x, y = (layout.um(value) for value in component["location"])
        for x0, y0, x1, y1 in keepouts:
            if x < x1 - 0.001 and x + cell_width > x0 + 0.001 and y < y1 - 0.001 and y + cell_height > y0 + 0.001:
                inside.append(name)
                break
    report(not inside, "SRAM keep-outs",
           f"{len(inside)} cells within {KEEPOUT[0]} x {KEEPOUT[1]} um of an SRAM"
           + (f", first {inside[0]}" if inside else ""))


def check_srams(layout):
    srams = [name for name, component in layout.components.items() if component["master"] == SRAM_MASTER]
    report(len(srams) == 2 * len(SRAM_PAIRS), "SRAM count", f"{len(srams)} {SRAM_MASTER}")
    width, height = LEF.macros[SRAM_MASTER]["size"]
    core = core_box(layout)
    core_top = layout.um(core[3])
    boxes = []
    for west, east in SRAM_PAIRS:
        pair = []
        for name, orient in ((west, "FN"), (east, "N")):
            found = find_sram(layout, srams, name)
            if len(found) != 1:
                report(False, f"SRAM {name}", f"{len(found)} instances match")
                return
            component = layout.components[found[0]]
            x, y = (layout.um(value) for value in component["location"])
            facing = "east" if component["orient"] in ("FN", "S") else "west"
            report(component["orient"] == orient and component["status"] in ("FIXED", "PLACED")
                   and abs(y + height - core_top) < 0.001, f"SRAM {name}",
                   f"{found[0]} at ({x:.3f}, {y:.3f}) {component['orient']}, pins face {facing}, "
                   f"top {y + height:.3f} against core top {core_top:.3f}")
            pair.append((x, x + width))
        boxes.append(pair)
    order = [box for pair in boxes for box in pair]
    report(all(a[1] <= b[0] for a, b in zip(order, order[1:])), "SRAM order",
           "pairs stand west to east in the planned order")
    for index, (west, east) in enumerate(boxes):
        channel = east[0] - west[1]
        limits = CELL_CHANNEL if index == len(boxes) - 1 else LINE_CHANNEL
        report(limits[0] <= channel <= limits[1], f"channel {'/'.join(SRAM_PAIRS[index])}",
               f"{channel:.2f} um between the facing pin edges")
    for index in range(len(boxes) - 1):
        gap = boxes[index + 1][0][0] - boxes[index][1][1]
        report(PAIR_GAP[0] <= gap <= PAIR_GAP[1], f"gap after pair {index}", f"{gap:.2f} um")
    check_keepouts(layout, srams, width, height)
    return (boxes[0][0][0], boxes[2][1][1], min(layout.um(layout.components[n]["location"][1]) for n in srams))


def pin_side(layout, port):
    x0, y0, x1, y1 = layout.die
    box = port["box"]
    x, y = port["location"]
    left, right = x + box[0], x + box[2]
    bottom, top = y + box[1], y + box[3]
    if left <= x0:
        return "west"
    if right >= x1:
        return "east"
    if bottom <= y0:
        return "south"
    if top >= y1:
        return "north"
    return "inside"


def check_pins(layout, sram_span):
    line_west, line_east, sram_bottom = sram_span
    die_width = layout.um(layout.die[2] - layout.die[0])
    sides = collections.defaultdict(list)
    bad = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["ports"] or pin["ports"][0]["location"] is None:
            bad.append(f"{name} unplaced")
            continue
        port = pin["ports"][0]
        side = pin_side(layout, port)
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith(("chain_in", "ring_in")):
            expected = "west"
        elif base.startswith(("chain_out", "ring_out")):
            expected = "east"
        else:
            expected = "south"
        sides[expected].append(name)
        if side != expected:
            bad.append(f"{name} on the {side} edge")
        x, y = (layout.um(value) for value in port["location"])
        if expected in ("west", "east"):
            if port["layer"] != "M4" or y >= sram_bottom:
                bad.append(f"{name} on {port['layer']} at y {y:.3f}")
        elif base.startswith("pix_") and not line_west <= x <= line_east:
            bad.append(f"{name} at x {x:.3f}, outside the line buffer")
        elif base in ("core_clk", "ring_clk") and abs(x - die_width / 2) > 0.1 * die_width:
            bad.append(f"{name} at x {x:.3f}, away from the middle")
    report(not bad, "pin sides",
           f"{len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south"
           + (f"; {', '.join(bad[:6])}" if bad else ""))

    mismatched = []
    pairs = 0
    for name, pin in layout.pins.items():
        match = re.fullmatch(r"(chain|ring)_in_(\w+?)(\[\d+\])?", name)
        if not match:
            continue
        partner = f"{match.group(1)}_out_{match.group(2)}{match.group(3) or ''}"
        other = layout.pins.get(partner)
        pairs += 1
        if other is None or not other["ports"] or other["ports"][0]["location"] is None:
            mismatched.append(f"{partner} missing")
            continue
        west, east = pin["ports"][0], other["ports"][0]
        west_y = west["location"][1] + (west["box"][1] + west["box"][3]) / 2
        east_y = east["location"][1] + (east["box"][1] + east["box"][3]) / 2
        if west["layer"] != east["layer"] or west_y != east_y:
            mismatched.append(f"{name} {west['layer']} y {layout.um(west_y):.3f} against {partner} "
                              f"{east['layer']} y {layout.um(east_y):.3f}")
    report(pairs > 0 and not mismatched, "east pins opposite west pins",
           f"{pairs - len(mismatched)} of {pairs} pairs on one layer and track"
           + (f"; {'; '.join(mismatched[:4])}" if mismatched else ""))

    supply = [pin for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {port["layer"] for pin in supply for port in pin["ports"]}
    report(bool(supply) and supply_layers == {SUPPLY_PIN_LAYER}, "supply pins",
           f"{len(supply)} supply nets with pins on {', '.join(sorted(supply_layers)) or 'none'}")


def check_layers(layout):
    setting = os.environ.get("SIGNAL_LAYERS", "")
    top = layer_number(setting.split("-")[-1]) if setting else None
    report(top is not None and top <= TOP_SIGNAL_LAYER, "signal layer setting",
           f"signals routed on {setting or 'an unknown range'}")
    high = [(net, layer) for net, layer, _, _ in layout.signal_shapes
            if layer_number(layer) and layer_number(layer) > TOP_SIGNAL_LAYER]
    pins = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
            and any(layer_number(port["layer"]) > TOP_SIGNAL_LAYER for port in pin["ports"])]
    report(not high and not pins, "signal layers",
           f"{len(layout.signal_shapes)} signal wire and via shapes, {len(high)} above M{TOP_SIGNAL_LAYER}, "
           f"{len(pins)} signal pins above M{TOP_SIGNAL_LAYER}")


def check_reserved(layout):
    offset = round(RESERVED_OFFSET * layout.units)
    pitch = round(RESERVED_PITCH * layout.units)
    keepout = round(RESERVED_KEEPOUT * layout.units)
    die_x = layout.die[2]
    shapes = [(net, box) for net, layer, box, _ in layout.special_shapes + layout.signal_shapes
              if layer == "M7"]
    for name, pin in layout.pins.items():
        for port in pin["ports"]:
            if port["layer"] == "M7" and port["location"]:
                x, y = port["location"]
                shapes.append((name, [x + port["box"][0], y + port["box"][1], x + port["box"][2],
                                      y + port["box"][3]]))
    hits = []
    for net, box in shapes:
        first = math.ceil((box[0] - keepout - offset) / pitch)
        track = offset + first * pitch
        if track - keepout < box[0] < track + keepout or track - keepout < box[2] < track + keepout \
                or (box[0] <= track - keepout and box[2] >= track + keepout):
            hits.append(f"{net} at x {layout.um(box[0]):.3f}-{layout.um(box[2]):.3f}")
    report(bool(shapes) and not hits, "reserved M7 tracks",
           f"{len(shapes)} M7 shapes, {len(hits)} within {RESERVED_KEEPOUT} um of a reserved track"
           + (f"; {', '.join(hits[:4])}" if hits else ""))

    reserved = set(range(offset, die_x, pitch))
    routed = set()
    for start, count, step in layout.tracks.get(("M7", "X"), []):
        routed.update(start + step * index for index in range(count))
    report(bool(routed) and not routed & reserved, "M7 track grid",
           f"{len(routed)} M7 tracks in x, {len(routed & reserved)} of them reserved")
    blocked = {(box[0] + box[2]) // 2 for layer, box in layout.blockages
               if layer == "M7" and box[1] <= layout.die[1] and box[3] >= layout.die[3]}
    report(reserved <= blocked, "M7 obstructions",
           f"{len(reserved & blocked)} of {len(reserved)} reserved tracks blocked over the die height")


def driver_of(layout, net, directions):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            pin_def = layout.pins.get(pin)
            if pin_def and pin_def["direction"] == "INPUT":
                return ("port", pin)
        elif directions.get((layout.components[inst]["master"], pin)) == "OUTPUT":
            return ("inst", inst)
    return (None, None)


def check_scan(layout):
    directions = {}
    for master, macro in LEF.macros.items():
        for pin, data in macro["pins"].items():
            directions[(master, pin)] = data["direction"]
    pin_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def source(net, depth=0):
        while depth < 64:
            kind, item = driver_of(layout, net, directions)
            if kind != "inst":
                return kind, item
            master = layout.components[item]["master"]
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                inputs = [pin for (m, pin), d in directions.items() if m == master and d == "INPUT"]
                net = pin_net.get((item, inputs[0]))
            elif master.startswith("ICG"):
                net = pin_net.get((item, "CLK"))
            else:
                return "inst", item
            depth += 1
        return None, None

    flops = [name for name, component in layout.components.items()
             if component["master"].startswith("SDFH") and not name.startswith("spare_")]

    # Spare flops wait for a metal-only fix: every input tied low, on no chain
    spares = [name for name, component in layout.components.items()
              if component["master"].startswith("SDFH") and name.startswith("spare_")]
    loose = []
    for spare in spares:
        for pin in ("CLK", "D", "SI", "SE"):
            kind, item = driver_of(layout, pin_net.get((spare, pin)), directions)
            if kind != "inst" or not layout.components[item]["master"].startswith("TIELO"):
                loose.append(f"{spare}/{pin}")
    report(not loose, "spare flops",
           f"{len(spares)} spare flops, {len(loose)} inputs not tied low"
           + (f", first {loose[0]}" if loose else ""))
    plain = [name for name, component in layout.components.items()
             if re.match(r"DFF|DHL|DLL", component["master"])]
    report(bool(flops) and not plain, "scan flops",
           f"{len(flops)} scan flops, {len(plain)} plain flops or latches left")
    domain = {}
    for flop in flops:
        kind, item = source(pin_net.get((flop, "CLK")))
        domain[flop] = item if kind == "port" else None
    unclocked = [flop for flop in flops if domain[flop] not in ("core_clk", "ring_clk")]
    report(not unclocked, "scan flop clocks",
           f"{sum(d == 'core_clk' for d in domain.values())} on core_clk, "
           f"{sum(d == 'ring_clk' for d in domain.values())} on ring_clk, {len(unclocked)} on neither")

    def first_stage(flop):
        leaf = re.split(r"[./]", flop)[-1]
        if re.match(r"stage1(\\?\[\d+\\?\])?(\$.*|_reg.*)?$", leaf):
            return True
        kind, item = source(pin_net.get((flop, "D")))
        if kind == "port":
            return item in RESETS
        return kind == "inst" and item in domain and domain[item] != domain[flop]

    loads_of = collections.defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN" or directions.get((layout.components[inst]["master"], pin)) == "INPUT":
                loads_of[net].append((inst, pin))

    def reach(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, ports, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in domain:
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", layout.components[inst]["master"]):
                    outputs = [p for (m, p), d in directions.items()
                               if m == layout.components[inst]["master"] and d == "OUTPUT"]
                    queue.append(pin_net.get((inst, outputs[0])))
        return found, ports

    seen = set()
    counts = []
    for chain in range(SCAN_CHAINS):
        start = layout.pins.get(f"scan_in[{chain}]")
        end = layout.pins.get(f"scan_out[{chain}]")
        if not start or not end:
            report(False, f"scan chain {chain}", "scan port missing")
            counts.append(0)
            continue
        net = start["net"]
        members = []
        problem = None
        while True:
            loads, ports = reach(net)
            if f"scan_out[{chain}]" in ports:
                if loads:
                    problem = f"scan_out net also feeds {loads[0]}"
                break
            if len(loads) != 1:
                problem = f"net {net} reaches {len(loads)} scan inputs"
                break
            flop = loads[0]
            if flop in seen:
                problem = f"{flop} twice"
                break
            seen.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        clocks = {domain.get(flop) for flop in members}
        want = "ring_clk" if chain == SCAN_CHAINS - 1 else "core_clk"
        last_first_stage = bool(members) and first_stage(members[-1])
        ok = problem is None and clocks == {want} and not last_first_stage
        detail = f"{len(members)} flops on {', '.join(sorted(str(c) for c in clocks))}"
        if members:
            detail += f", ends on {members[-1]}"
        if last_first_stage:
            detail += " (a synchronizer first stage)"
        if problem:
            detail += f"; {problem}"
        report(ok, f"scan chain {chain}", detail)
        counts.append(len(members))
    core_counts = counts[:SCAN_CHAINS - 1]
    report(min(core_counts) > 0 and max(core_counts) - min(core_counts) <= 1, "scan balance",
           f"core_clk chains hold {min(core_counts)} to {max(core_counts)} flops")
    missing = [flop for flop in flops if flop not in seen]
    ring_total = sum(d == "ring_clk" for d in domain.values())
    report(bool(flops) and not missing and counts[-1] == ring_total > 0, "scan coverage",
           f"{len(seen)} of {len(flops)} scan flops stitched, chain {SCAN_CHAINS - 1} holds "
           f"{counts[-1]} of {ring_total} ring_clk flops")

    enables = [flop for flop in flops if (flop, "SE") in pin_net]
    fanouts = collections.Counter(pin_net[(flop, "SE")] for flop in enables)
    direct = fanouts.get(layout.pins["scan_en"]["net"], 0) if "scan_en" in layout.pins else len(enables)
    report(bool(flops) and len(enables) == len(flops) and max(fanouts.values(), default=0) <= 64,
           "scan enable tree",
           f"{len(fanouts)} nets feed {len(enables)} scan enables, at most {max(fanouts.values(), default=0)} "
           f"each, {direct} straight from the port")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--outline", nargs=2, type=float, default=OUTLINE, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--aspect", nargs=2, type=float, default=ASPECT, metavar=("LOW", "HIGH"),
                        help="band of width over height")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION, metavar=("LOW", "HIGH"),
                        help="band of the core's share taken by cells, taps and SRAMs at the floorplan")
    args = parser.parse_args()
    if not 0 < args.utilization[0] <= args.utilization[1] < 1 or not 0 < args.aspect[0] <= args.aspect[1]:
        parser.error("a band needs 0 < LOW <= HIGH, and utilization is a fraction below 1")
    limits = (tuple(args.outline), tuple(args.aspect), tuple(args.utilization))
    if limits != (OUTLINE, ASPECT, UTILIZATION):
        print(f"INFO limits: outline {limits[0][0]:.3f} x {limits[0][1]:.3f} um, aspect {limits[1][0]:.2f} "
              f"to {limits[1][1]:.2f}, utilization {100 * limits[2][0]:.1f}% to {100 * limits[2][1]:.1f}% "
              f"at the floorplan", flush=True)

    for path in args.lef:
        LEF.read(path)
    print(f"reading {args.floorplan}", flush=True)
    floorplan = Def(args.floorplan)
    print(f"reading {args.placed}", flush=True)
    placed = Def(args.placed)

    check_outline(floorplan, placed, *limits)
    span = check_srams(placed)
    if span:
        check_pins(placed, span)
    check_layers(placed)
    check_reserved(placed)
    check_scan(placed)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
