#!/usr/bin/env python3
"""Global-route congestion map of the logic strip."""

import argparse
import collections
import re
import struct
import sys
import zlib

# Routing layers: direction, track pitch in um as the router reports it
LAYERS = {
    "M2": ("H", 0.039),
    "M3": ("V", 0.036),
    "M4": ("H", 0.048),
    "M5": ("V", 0.048),
    "M6": ("H", 0.064),
    "M7": ("V", 0.096),
}

# Net groups named in the study, by a pin that the net reaches
GROUPS = [
    ("line write data", re.compile(r"^u_linebuf\..*u_ram$"), re.compile(r"^wd_in")),
    ("cell SRAM data", re.compile(r"^u_cell_accum\..*u_ram$"), re.compile(r"^(wd_in|rd_out)")),
    ("cost lanes", re.compile(r"^u_cost_array\."), None),
    ("cell sums", re.compile(r"^u_cell_accum\."), None),
    ("census", re.compile(r"^u_census_(left|right)\."), None),
    ("finalizer", re.compile(r"^u_finalizer\."), None),
    ("window merger", re.compile(r"^u_window_merge\."), None),
]


def fail(message):
    print(f"congestion-map: FAILED, {message}", flush=True)
    sys.exit(1)


def read_guides(path):
    """Guide boxes by net: {net: [(x0, y0, x1, y1, layer)]} in database units."""
    guides = {}
    net = None
    boxes = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if net is None:
                net = text
            elif text == "(":
                boxes = []
            elif text == ")":
                guides[net] = boxes
                net = None
                boxes = None
            else:
                fields = text.split()
                if boxes is None or len(fields) != 5:
                    fail(f"{path}:{number}: unparsed line {text!r}")
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if net is not None:
        fail(f"{path}: the last net has no end")
    if not guides:
        fail(f"{path}: no guides")
    return guides


def read_def(path):
    """Die area, database units per um, and each net's (instance, pin) list."""
    units = None
    die = None
    nets = {}
    with open(path) as file:
        text = file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if match:
        die = tuple(int(value) for value in match.groups())
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if units is None or die is None or section is None:
        fail(f"{path}: no UNITS, DIEAREA or NETS section")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return units, die, nets


def sram_bottom(def_path, master):
    with open(def_path) as file:
        text = file.read()
    places = re.findall(r"-\s+\S+\s+" + re.escape(master) + r"\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text)
    if not places:
        fail(f"{def_path}: no placed {master}")
    return min(int(y) for y in places)


def direct_group(pins):
    for name, inst_pattern, pin_pattern in GROUPS:
        for inst, pin in pins:
            if inst_pattern.match(inst) and (pin_pattern is None or pin_pattern.match(pin)):
                return name
    return None


def net_groups(nets):
    """Group of each net: by a named register or SRAM pin it reaches, else by
    the groups of the nets around its cells, since synthesis names the gates
    of every unit alike."""
    groups = {net: direct_group(pins) for net, pins in nets.items()}
    for _ in range(2):
        cell_votes = collections.defaultdict(collections.Counter)
        for net, pins in nets.items():
            if groups[net] is not None and len(pins) < 64:
                for inst, _ in pins:
                    cell_votes[inst][groups[net]] += 1
        for net, pins in nets.items():
            if groups[net] is None:
                votes = collections.Counter()
                for inst, _ in pins:
                    votes.update(cell_votes.get(inst, {}))
                if votes:
                    groups[net] = votes.most_common(1)[0][0]
    return {net: group or "other" for net, group in groups.items()}


def unit_spread(def_path, units):
    """Position of each unit's registers: centre and 10 to 90% range in x and y."""
    with open(def_path) as file:
        text = file.read()
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if section is None:
        fail(f"{def_path}: no COMPONENTS section")
    places = collections.defaultdict(list)
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
        name = name.replace("\\", "")
        unit = name.split(".")[0]
        if unit.startswith("u_") and "$_" in name:
            places[unit].append((int(x) / units, int(y) / units))
    lanes = collections.defaultdict(list)
    for index, x in re.findall(r"-\s+u_cost_array\.lane_gen\\\[(\d+)\\\]\S*\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s",
                               section.group(1)):
        lanes[int(index)].append(int(x) / units)
    rows = []
    if lanes:
        rows.append("lanes by shift, median x: " + " ".join(
            f"{index}:{sorted(xs)[len(xs) // 2]:.0f}" for index, xs in sorted(lanes.items())))
    for unit, points in sorted(places.items(), key=lambda item: sorted(p[0] for p in item[1])[len(item[1]) // 2]):
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        def cut(values, share):
            return values[min(len(values) - 1, int(share * len(values)))]
        rows.append(f"{unit:16s} {len(points):6d} x {cut(xs, 0.5):6.1f} ({cut(xs, 0.1):6.1f}-{cut(xs, 0.9):6.1f}) "
                    f"y {cut(ys, 0.5):5.1f} ({cut(ys, 0.1):5.1f}-{cut(ys, 0.9):5.1f})")
    return rows


def usage_grid(guides, nets, gcell, die, adjustment):
    """Per gcell and direction: demand, capacity and demand by group."""
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell
    demand = {"H": [[0] * columns for _ in range(rows)], "V": [[0] * columns for _ in range(rows)]}
    by_group = collections.defaultdict(collections.Counter)
    capacity = {"H": 0.0, "V": 0.0}
    for layer, (direction, pitch) in LAYERS.items():
        capacity[direction] += gcell / 1000.0 / pitch * (1.0 - adjustment)
    groups = net_groups(nets)
    for net, boxes in guides.items():
        group = groups.get(net, "other")
        for x0, y0, x1, y1, layer in boxes:
            if layer not in LAYERS:
                continue
            direction = LAYERS[layer][0]
            first_column, last_column = (x0 - die[0]) // gcell, (x1 - 1 - die[0]) // gcell
            first_row, last_row = (y0 - die[1]) // gcell, (y1 - 1 - die[1]) // gcell
            # Count a box one gcell wide across its direction as a wire through each gcell
            if direction == "H" and last_column == first_column or direction == "V" and last_row == first_row:
                continue
            for row in range(max(0, first_row), min(rows - 1, last_row) + 1):
                for column in range(max(0, first_column), min(columns - 1, last_column) + 1):
                    demand[direction][row][column] += 1
                    by_group[(row, column, direction)][group] += 1
    return columns, rows, demand, capacity, by_group


def colour(value):
    """White at 0, yellow at 50%, red at 100%, black above."""
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.5:
        share = value / 0.5
        return (255, 255, int(255 * (1 - share)))
    share = (value - 0.5) / 0.5
    return (255, int(255 * (1 - share)), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", nargs=3, action="append", required=True,
                        metavar=("NAME", "GUIDES", "DEF"), help="a build: name, global-route guides, DEF")
    parser.add_argument("--sram", required=True, help="master of the SRAMs whose row tops the logic strip")
    parser.add_argument("--halo", type=float, required=True, help="the SRAMs' halo in um")
    parser.add_argument("--adjustment", type=float, required=True, help="the router's layer adjustment")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    panels = []
    for name, guide_path, def_path in args.build:
        print(f"congestion-map: reading {name}", flush=True)
        guides = read_guides(guide_path)
        units, die, nets = read_def(def_path)
        strip_top = sram_bottom(def_path, args.sram) / units - args.halo
        sizes = collections.Counter(box[2] - box[0] for boxes in guides.values() for box in boxes)
        gcell = sizes.most_common(1)[0][0]
        columns, rows, demand, capacity, by_group = usage_grid(guides, nets, gcell, die, args.adjustment)
        strip_rows = int(float(strip_top) * units) // gcell
        print(f"congestion-map: {name}: {len(guides)} nets, gcell {gcell / units:.3f} um, "
              f"{columns} x {rows} gcells, strip below {float(strip_top):.2f} um ({strip_rows} rows); "
              f"capacity per gcell H {capacity['H']:.1f} V {capacity['V']:.1f} tracks", flush=True)
        for direction in ("H", "V"):
            values = sorted(demand[direction][row][column] / capacity[direction]
                            for row in range(strip_rows) for column in range(columns))
            mean = sum(values) / len(values)
            print(f"usage {name} {direction} strip mean {100 * mean:.1f}% p95 {100 * values[int(0.95 * len(values))]:.1f}% "
                  f"max {100 * values[-1]:.1f}% gcells over 80% {sum(value > 0.8 for value in values)}", flush=True)
            # Demand by group in the hottest tenth of the strip
            hot = sorted(((demand[direction][row][column], row, column)
                          for row in range(strip_rows) for column in range(columns)), reverse=True)
            hot = hot[:max(1, len(hot) // 10)]
            totals = collections.Counter()
            for _, row, column in hot:
                totals.update(by_group[(row, column, direction)])
            total = sum(totals.values()) or 1
            shares = ", ".join(f"{group} {100 * count / total:.0f}%" for group, count in totals.most_common(5))
            print(f"groups {name} {direction} hottest tenth of the strip: {shares}", flush=True)
            totals = collections.Counter()
            for row in range(strip_rows):
                for column in range(columns):
                    totals.update(by_group[(row, column, direction)])
            total = sum(totals.values()) or 1
            shares = ", ".join(f"{group} {100 * count / total:.0f}%" for group, count in totals.most_common(8))
            print(f"groups {name} {direction} whole strip: {shares}", flush=True)
        print(f"units {name}: registers, median and 10-90% range in um, west to east", flush=True)
        for line in unit_spread(def_path, units):
            print(f"units {name} {line}", flush=True)
        panel = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                value = max(demand["H"][row][column] / capacity["H"], demand["V"][row][column] / capacity["V"])
                line.extend([colour(value)] * args.scale)
            panel.extend([line] * args.scale)
        panels.append(panel)

    width = max(len(panel[0]) for panel in panels)
    pixels = []
    for index, panel in enumerate(panels):
        if index:
            pixels.extend([[(96, 96, 96)] * width] * 4)
        pixels.extend(row + [(255, 255, 255)] * (width - len(row)) for row in panel)
    write_png(args.picture, pixels)
    print(f"congestion-map: wrote {args.picture}, panels top to bottom: "
          + ", ".join(build[0] for build in args.build), flush=True)


if __name__ == "__main__":
    main()
