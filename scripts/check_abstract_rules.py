#!/usr/bin/env python3
"""Abstract rules of a build of another outline."""

import argparse
import math
import os
import re
import sys

# M4 tracks as the floorplan lays them, which is not at the tech LEF's OFFSET
M4_TRACK_OFFSET = 0.012
M4_TRACK_PITCH = 0.048

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;")

failures = []
passes = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    (passes if ok else failures).append(name)


class Abstract:
    """One macro's abstract, read line by line. A line outside the writer's grammar is an error."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.macro = None
        self.size = None
        self.pins = []
        self.obs = []
        self.errors = []
        self.ended = False
        context = "file"
        pin = None
        layer = None
        obs_layer = None
        with open(path) as handle:
            lines = handle.read().split("\n")
        if lines and lines[-1] == "":
            lines.pop()
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            if context == "done":
                self.errors.append(f"line {number} after END LIBRARY: {text}")
                continue
            match = None
            if context == "file":
                if re.fullmatch(r'VERSION \S+ ;|BUSBITCHARS "\S+" ;|DIVIDERCHAR "\S+" ;', text):
                    continue
                if text == "UNITS":
                    context = "units"
                    continue
                match = re.fullmatch(r"MACRO (\S+)", text)
                if match and self.macro is None:
                    self.macro = match.group(1)
                    context = "macro"
                    continue
                if text == "END LIBRARY":
                    self.ended = True
                    context = "done"
                    continue
            elif context == "units":
                match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", text)
                if match:
                    self.units = int(match.group(1))
                    continue
                if text == "END UNITS":
                    context = "file"
                    continue
            elif context == "macro":
                match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text)
                if match and self.units:
                    self.size = (self.dbu(match.group(1)), self.dbu(match.group(2)))
                    continue
                if re.fullmatch(rf"FOREIGN {re.escape(self.macro)} 0 0 ;|CLASS BLOCK ;", text):
                    continue
                match = re.fullmatch(r"PIN (\S+)", text)
                if match:
                    pin = {"name": match.group(1), "direction": None, "use": None, "shapes": []}
                    self.pins.append(pin)
                    context = "pin"
                    continue
                if text == "OBS":
                    context = "obs"
                    continue
                if text == f"END {self.macro}":
                    context = "file"
                    continue
            elif context == "pin":
                match = re.fullmatch(r"(DIRECTION|USE) (\S+) ;", text)
                if match:
                    pin[match.group(1).lower()] = match.group(2)
                    continue
                if text == "PORT":
                    context = "port"
                    layer = None
                    continue
                if text == f"END {pin['name']}":
                    context = "macro"
                    continue
            elif context == "port":
                match = re.fullmatch(r"LAYER (\S+) ;", text)
                if match:
                    layer = match.group(1)
                    continue
                match = RECT.fullmatch(text)
                if match and layer and self.units:
                    pin["shapes"].append((layer, self.box(match)))
                    continue
                if text == "END":
                    context = "pin"
                    continue
            elif context == "obs":
                match = re.fullmatch(rf"LAYER (\S+)(?: DESIGNRULEWIDTH ({NUMBER}))? ;", text)
                if match:
                    obs_layer = {"layer": match.group(1), "rule_width": match.group(2), "rects": []}
                    self.obs.append(obs_layer)
                    continue
                match = RECT.fullmatch(text)
                if match and obs_layer and self.units:
                    obs_layer["rects"].append(self.box(match))
                    continue
                if text == "END":
                    context = "macro"
                    continue
            self.errors.append(f"line {number} unparsed: {text}")

        # Name every missing section
        for present, section in ((self.units, "UNITS with DATABASE MICRONS"), (self.macro, "MACRO"),
                                 (self.size, "SIZE"), (self.pins, "PIN"), (self.obs, "OBS"),
                                 (self.ended, "END LIBRARY")):
            if not present:
                self.errors.append(f"no {section} section")
        if context not in ("done", "file"):
            self.errors.append(f"ends inside a {context} section")

    def dbu(self, text):
        return round(float(text) * self.units)

    def box(self, match):
        x0, y0, x1, y1 = (self.dbu(value) for value in match.groups())
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))

    def um(self, value):
        return value / self.units

    def pin(self, name):
        for pin in self.pins:
            if pin["name"] == name:
                return pin
        return None

    def signal_pins(self):
        return [pin for pin in self.pins if pin["use"] not in ("POWER", "GROUND")]

    def obs_layer(self, layer):
        return [entry for entry in self.obs if entry["layer"] == layer]


class PinOrder:
    """Pin order file: comment lines, the column header, then one row a pin shape."""

    HEADER = ["edge", "layer", "position", "direction", "pin"]

    def __init__(self, path):
        self.path = path
        self.rows = []
        self.errors = []
        header = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or (text.startswith("#") and not header):
                    continue
                words = text.split()
                if not header and words == self.HEADER:
                    header = True
                    continue
                if header and len(words) == 5 and words[0] in ("W", "E", "S", "N", "F") \
                        and re.fullmatch(r"M\d+", words[1]) and re.fullmatch(NUMBER, words[2]) \
                        and words[3] in ("input", "output", "inout"):
                    self.rows.append({"edge": words[0], "layer": words[1], "direction": words[3],
                                      "position": round(float(words[2]) * 1000), "pin": words[4]})
                    continue
                self.errors.append(f"line {number} unparsed: {text}")
        if not header:
            self.errors.append("no column header")
        if not self.rows:
            self.errors.append("no pin rows")


def tech_m7(path):
    """Width and pitch of M7 in um from the technology LEF."""
    values = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["LAYER", "M7"]:
                inside = True
            elif inside and words[:2] == ["END", "M7"]:
                break
            elif inside and len(words) == 3 and words[0] in ("WIDTH", "PITCH") and words[2] == ";" \
                    and words[0] not in values:
                values[words[0]] = float(words[1])
    if set(values) != {"WIDTH", "PITCH"}:
        raise SystemExit(f"FAIL tech: no M7 WIDTH and PITCH in {path}")
    return values["WIDTH"], values["PITCH"]


def single_shape(abstract, name, problems):
    pin = abstract.pin(name)
    if pin is None:
        problems.append(f"{name} missing")
        return None
    if len(pin["shapes"]) != 1:
        problems.append(f"{name} has {len(pin['shapes'])} shapes")
        return None
    return pin["shapes"][0]


def show(abstract, shape):
    layer, box = shape
    return f"{layer} {' '.join(f'{abstract.um(value):g}' for value in box)}"


def check_pin_order(build, release):
    mine = [(pin["name"], pin["direction"], pin["use"]) for pin in build.pins]
    theirs = [(pin["name"], pin["direction"], pin["use"]) for pin in release.pins]
    first = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b), None)
    detail = f"{len(mine)} pins against release 1.0's {len(theirs)}"
    if first is not None:
        detail += (f"; pin {first + 1} is {' '.join(str(v) for v in mine[first])}, "
                   f"release 1.0's {' '.join(str(v) for v in theirs[first])}")
    elif len(mine) != len(theirs):
        longer, owner = (mine, "the build") if len(mine) > len(theirs) else (theirs, "release 1.0")
        detail += f"; {owner} has {' '.join(str(v) for v in longer[min(len(mine), len(theirs))])} more"
    report(mine == theirs, "pin names, directions and order in the abstract", detail)


def check_pin_file(pins, release_pins, build):
    mine = [(row["edge"], row["layer"], row["direction"], row["pin"]) for row in pins.rows]
    theirs = [(row["edge"], row["layer"], row["direction"], row["pin"]) for row in release_pins.rows]
    problems = []
    first = next((index for index, (a, b) in enumerate(zip(mine, theirs)) if a != b), None)
    if first is not None:
        problems.append(f"row {first + 1} is {' '.join(mine[first])}, release 1.0's {' '.join(theirs[first])}")
    elif len(mine) != len(theirs):
        problems.append(f"{len(mine)} rows against release 1.0's {len(theirs)}")

    # Hold each row to a shape of the abstract, across the edge for W and E
    scale = build.units / 1000
    for row in pins.rows:
        pin = build.pin(row["pin"])
        axis = 1 if row["edge"] in ("W", "E") else 0
        centres = [(box[axis] + box[axis + 2]) / 2 for layer, box in (pin["shapes"] if pin else [])
                   if layer == row["layer"]]
        if not any(abs(centre - row["position"] * scale) <= 0.5 * scale for centre in centres):
            problems.append(f"{row['pin']} at {row['position'] / 1000:.3f} on {row['layer']} "
                            f"matches no shape of the abstract")
    shapes = sum(len(pin["shapes"]) for pin in build.pins)
    report(not problems, "pin order file",
           f"{len(mine)} rows against release 1.0's {len(theirs)}, {shapes} pin shapes in the abstract"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def edge_groups(release):
    """Release 1.0's south, west and east signal pins."""
    south, west, east, other = [], [], [], []
    for pin in release.signal_pins():
        name = pin["name"]
        if re.match(r"(chain|ring)_in_", name):
            west.append(name)
        elif re.match(r"(chain|ring)_out_", name):
            east.append(name)
        elif len(pin["shapes"]) == 1 and pin["shapes"][0][1][1] == 0:
            south.append(name)
        else:
            other.append(name)
    return south, west, east, other


def check_south(build, release, south):
    problems = []
    for name in south:
        shape = single_shape(build, name, problems)
        expected = release.pin(name)["shapes"][0]
        if shape is not None and shape != expected:
            problems.append(f"{name} {show(build, shape)} against {show(release, expected)}")
    report(bool(south) and not problems, "south pins at release 1.0's shapes",
           f"{len(south) - len(problems)} of {len(south)} south pins on release 1.0's layer and rectangle"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_edges(build, release, west, east, other):
    width = build.size[0] if build.size else None
    problems = [f"{name} of release 1.0 is on no edge that the rules know" for name in other]
    for names, edge in ((west, "west"), (east, "east")):
        for name in names:
            shape = single_shape(build, name, problems)
            if shape is None:
                continue
            layer, box = shape
            touching = box[0] == 0 if edge == "west" else box[2] == width
            if not touching or box[1] < 0 or box[3] > build.size[1]:
                problems.append(f"{name} {show(build, shape)} off the {edge} edge")
            expected = release.pin(name)["shapes"][0][0]
            if layer != expected:
                problems.append(f"{name} on {layer}, release 1.0's on {expected}")
    report(bool(west) and bool(east) and not problems, "west and east pins on their edges",
           f"{len(west)} west and {len(east)} east pins"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_pairs(build, west, east):
    track_offset = round(M4_TRACK_OFFSET * build.units)
    track_pitch = round(M4_TRACK_PITCH * build.units)
    problems = []
    partners = set()
    good = 0
    for name in west:
        partner = re.sub(r"^(chain|ring)_in_", r"\1_out_", name)
        partners.add(partner)
        before = len(problems)
        west_shape = single_shape(build, name, problems)
        east_shape = single_shape(build, partner, problems)
        if west_shape is None or east_shape is None:
            continue
        (west_layer, west_box), (east_layer, east_box) = west_shape, east_shape
        centre = (west_box[1] + west_box[3]) / 2
        if west_layer != "M4" or (centre - track_offset) % track_pitch:
            problems.append(f"{name} {show(build, west_shape)} off the M4 tracks")
        if east_layer != west_layer or (east_box[1], east_box[3]) != (west_box[1], west_box[3]):
            problems.append(f"{partner} {show(build, east_shape)} against {name} {show(build, west_shape)}")
        good += len(problems) == before
    problems += [f"{name} has no west partner" for name in east if name not in partners]
    report(bool(west) and not problems, "east pins opposite west pins",
           f"{good} of {len(west)} east outputs on the layer, M4 track and height of their west inputs"
           + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_halo(build, west, east, halo):
    tops = []
    for name in west + east:
        pin = build.pin(name)
        for layer, box in pin["shapes"] if pin else []:
            tops.append((box[3], name))
    high = [f"{name} top at {build.um(top):.3f}" for top, name in sorted(tops, reverse=True) if top > halo]
    highest = max(tops, default=(0, "none"))
    report(bool(tops) and not high, "west and east pins below the SRAM halo",
           f"highest top {build.um(highest[0]):.3f} um ({highest[1]}), halo from {build.um(halo):.3f} um"
           + (f"; {len(high)} pins above it, first {high[-1]}" if high else ""))


def check_outline(build, outline):
    report(build.size == outline, "outline",
           f"SIZE {build.um(build.size[0]):.3f} x {build.um(build.size[1]):.3f} um against "
           f"{build.um(outline[0]):.3f} x {build.um(outline[1]):.3f}")


def check_full_layers(build, release):
    """Layers that release 1.0 blocks whole, other than M7, blocked whole in the build."""
    def layers(abstract):
        return [entry["layer"] for entry in abstract.obs]

    whole = (0, 0) + build.size
    release_whole = (0, 0) + release.size
    full = [entry["layer"] for entry in release.obs if entry["layer"] != "M7" and release_whole in entry["rects"]]
    open_layers = [layer for layer in full
                   if not any(whole in entry["rects"] for entry in build.obs_layer(layer))]
    report(layers(build) == layers(release) and bool(full) and not open_layers, "obstruction layers",
           f"{' '.join(layers(build))} against release 1.0's {' '.join(layers(release))}; "
           f"{len(full) - len(open_layers)} of {len(full)} blocked over the whole outline"
           + (f", open: {' '.join(open_layers)}" if open_layers else ""))


def uncovered(rects, bands, width, height):
    """Spans of x, outside the bands, that the rectangles leave open somewhere from bottom to top."""
    clipped = sorted((max(box[0], 0), box[1], min(box[2], width), box[3]) for box in rects
                     if box[2] > 0 and box[0] < width)
    edges = sorted({0, width} | {x for box in clipped for x in (box[0], box[2])}
                   | {min(max(x, 0), width) for span in bands for x in span})
    spans, active = [], []
    next_rect = band_index = 0
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        while band_index < len(bands) and bands[band_index][1] <= middle:
            band_index += 1
        if band_index < len(bands) and bands[band_index][0] < middle:
            continue
        while next_rect < len(clipped) and clipped[next_rect][0] <= low:
            active.append(clipped[next_rect])
            next_rect += 1
        active = [box for box in active if box[2] >= high]
        reach = 0
        for box in sorted(active, key=lambda box: box[1]):
            if box[1] > reach:
                break
            reach = max(reach, box[3])
        if reach >= height:
            continue
        if spans and spans[-1][1] == low:
            spans[-1][1] = high
        else:
            spans.append([low, high])
    return spans


def check_m7(build, m7_width, m7_pitch, reserved_offset, reserved_pitch):
    width, height = build.size
    offset = round(reserved_offset * build.units)
    pitch = round(reserved_pitch * build.units)
    wire = round(m7_width * build.units)
    # The band of a reserved track holds its wire and the spacing on each side
    band = round(m7_pitch * build.units) - wire // 2
    entries = build.obs_layer("M7")
    rects = [box for entry in entries for box in entry["rects"]]

    # Reserved tracks free over the full height, of obstructions and pins alike
    reserved = [x for x in range(offset, width + 1, pitch) if x + wire // 2 <= width]
    shapes = [("OBS", box) for box in rects]
    shapes += [(pin["name"], box) for pin in build.pins for layer, box in pin["shapes"] if layer == "M7"]
    hits = []
    for name, box in shapes:
        if box[2] <= box[0] or box[3] <= box[1] or box[3] <= 0 or box[1] >= height:
            continue
        first = math.ceil((box[0] - band - offset) / pitch)
        last = math.floor((box[2] + band - offset) / pitch)
        for track in (offset + index * pitch for index in range(first, last + 1)):
            if track in reserved and box[0] < track + band and box[2] > track - band:
                corners = " ".join(f"{build.um(value):.3f}" for value in box)
                hits.append(f"{name} {corners} on the track at {build.um(track):.3f}")
    report(bool(reserved) and not hits, "reserved M7 tracks free",
           f"{len(reserved)} reserved tracks from {reserved_offset:.3f} um every {reserved_pitch:.3f} um, "
           f"{len(hits)} shapes within {build.um(band):.3f} um of one"
           + (f"; {'; '.join(hits[:3])}" if hits else ""))

    # Everything else blocked, with the bands of the tracks just beyond each edge left open
    start = offset - pitch * math.ceil((offset + band) / pitch)
    bands = [(track - band, track + band) for track in range(start, width + band + 1, pitch)
             if track + band > 0 and track - band < width]
    spans = uncovered(rects, bands, width, height)
    outside = [box for box in rects if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
    rule_widths = sorted(str(entry["rule_width"] or "none") for entry in entries)
    rule_ok = len(entries) == 1 and all(value != "none" and abs(float(value) - m7_width) < 0.0005
                                        for value in rule_widths)
    problems = [f"open at x {build.um(low):.3f} to {build.um(high):.3f} um" for low, high in spans[:3]]
    if outside:
        problems.append(f"{len(outside)} rectangles beyond the outline")
    if not rule_ok:
        problems.append(f"{len(entries)} M7 layers in OBS, DESIGNRULEWIDTH {', '.join(rule_widths) or 'none'}")
    report(bool(rects) and not spans and not outside and rule_ok, "M7 blocked between reserved tracks",
           f"{len(rects)} M7 rectangles against the block outside {len(bands)} reserved bands of "
           f"{build.um(2 * band):.3f} um, ruled as {m7_width:.3f} um wires"
           + (f"; {'; '.join(problems)}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the build's abstract")
    parser.add_argument("--pins", required=True, help="the build's pin order file")
    parser.add_argument("--reference-lef", required=True, help="release 1.0's abstract")
    parser.add_argument("--reference-pins", required=True, help="release 1.0's pin order file")
    parser.add_argument("--tech", required=True, help="technology LEF, for the M7 width and pitch")
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the build's outline in um")
    parser.add_argument("--halo-y", type=float, required=True, help="bottom of the SRAM halo in um")
    parser.add_argument("--reserved-m7", nargs=2, type=float, required=True, metavar=("OFFSET", "PITCH"),
                        help="reserved M7 tracks in um")
    args = parser.parse_args()

    # Read every file, and stop at a missing or broken one
    missing = [path for path in (args.lef, args.pins, args.reference_lef, args.reference_pins, args.tech)
               if not os.path.isfile(path)]
    if missing:
        for path in missing:
            report(False, "input", f"no file {path}")
        print(f"check_abstract_rules: no rules checked, {len(missing)} files missing")
        return 1
    files = {}
    for key, path, kind in (("build", args.lef, Abstract), ("pins", args.pins, PinOrder),
                            ("release", args.reference_lef, Abstract),
                            ("release_pins", args.reference_pins, PinOrder)):
        print(f"reading {path}", flush=True)
        files[key] = kind(path)
        errors = files[key].errors
        report(not errors, f"parse {path}",
               f"problems: {len(errors)}" + (f"; {'; '.join(errors[:4])}" if errors else ""))
    if failures:
        print(f"check_abstract_rules: no rules checked, {len(failures)} files not read cleanly")
        return 1
    build, release = files["build"], files["release"]
    m7_width, m7_pitch = tech_m7(args.tech)

    # Rules
    outline = tuple(round(value * build.units) for value in args.outline)
    halo = round(args.halo_y * build.units)
    south, west, east, other = edge_groups(release)
    check_pin_order(build, release)
    check_pin_file(files["pins"], files["release_pins"], build)
    check_south(build, release, south)
    check_edges(build, release, west, east, other)
    check_pairs(build, west, east)
    check_halo(build, west, east, halo)
    check_full_layers(build, release)
    check_m7(build, m7_width, m7_pitch, *args.reserved_m7)
    check_outline(build, outline)

    total = len(passes) + len(failures)
    if failures:
        print(f"check_abstract_rules: {len(failures)} of {total} failed: {', '.join(failures)}")
        return 1
    print(f"check_abstract_rules: all {total} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
