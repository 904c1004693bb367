#!/usr/bin/env python3
"""Reach of the spare cells of the dpd layout."""

import argparse
import os
import re
import sys

import numpy

# Kind, master family and the farthest a logic cell may be from a spare of that
# kind, in um. Every tile of the grid has a cluster with one of each kind, so
# the bound is the tile diagonal (58 um) and 12 um for the legalizer.
KINDS = {
    "inv": (r"INVx\d+_", 70.0),
    "buf": (r"BUFx\d+_", 70.0),
    "nand2": (r"NAND2x\d+_", 70.0),
    "nor2": (r"NOR2x\d+_", 70.0),
    "aoi21": (r"AOI21x\d+_", 70.0),
    "oai21": (r"OAI21x\d+_", 70.0),
    "xor2": (r"XOR2x\d+_", 70.0),
    "mux2": (r"AO22x\d+_", 70.0),
    "sdfh": (r"SDFHx\d+_", 70.0),
}
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_tie_net_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)$")
OTHER_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "PROPERTY", "EEQMASTER", "GENERATE",
                 "MASKSHIFT")
CHUNK = 8192


class InputError(Exception):
    pass


def read_lef(paths):
    """Class and size of every master, in um."""
    masters = {}
    for path in paths:
        macro = None
        pin = False
        with open(path) as handle:
            for line in handle:
                words = re.sub(r"#.*", "", line).replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None}
                    masters[words[1]] = macro
                    pin = False
                elif macro is None:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    pin = True
                elif words[0] == "CLASS" and not pin:
                    macro["class"] = " ".join(words[1:3])
                elif words[0] == "SIZE" and not pin:
                    if len(words) != 4 or words[2] != "BY":
                        raise InputError(f"{path}: unparsed SIZE line: {line.strip()}")
                    macro["size"] = (float(words[1]), float(words[3]))
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def read_def(path):
    """Database units, and master, origin and orientation of every component."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise InputError("no UNITS DISTANCE MICRONS line")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS\b", text, re.M | re.S)
    if match is None:
        raise InputError("no COMPONENTS section")

    components = []
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        head, *options = statement.split("+")
        words = head.split()
        if len(words) != 3 or words[0] != "-":
            raise InputError(f"unparsed component: {statement.strip()[:80]}")
        place = None
        for option in options:
            option = " ".join(option.split())
            found = PLACEMENT.match(option)
            if found:
                place = (int(found.group(2)), int(found.group(3)), found.group(4))
            elif option == "UNPLACED":
                raise InputError(f"component {words[1]} is unplaced")
            elif option.split()[0] not in OTHER_OPTIONS:
                raise InputError(f"unparsed component: {statement.strip()[:80]}")
        if place is None:
            raise InputError(f"component {words[1]} has no placement")
        components.append((words[1], words[2]) + place)
    if len(components) != int(match.group(1)):
        raise InputError(f"COMPONENTS gives {match.group(1)} but {len(components)} were read")

    # Note the nets on the pins of every spare
    match = re.search(r"^NETS (\d+) ;(.*?)^END NETS\b", text, re.M | re.S)
    if match is None:
        raise InputError("no NETS section")
    spare_nets = {}
    count = 0
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        head = statement.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            raise InputError(f"unparsed net: {statement.strip()[:80]}")
        count += 1
        for instance, pin in CONNECTION.findall(head[2] if len(head) > 2 else ""):
            if instance.startswith("spare_"):
                spare_nets.setdefault(instance, []).append(head[1])
    if count != int(match.group(1)):
        raise InputError(f"NETS gives {match.group(1)} but {count} were read")
    return int(units.group(1)), components, spare_nets


def centre(component, masters, units):
    name, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def nearest(points, targets):
    """Distance from each point to its nearest target, and that target's index."""
    distance = numpy.empty(len(points))
    for start in range(0, len(points), CHUNK):
        block = points[start:start + CHUNK]
        squares = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        distance[start:start + CHUNK] = numpy.sqrt(squares.min(axis=1))
    return distance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+",
                        help="cell and macro LEF files; by default those of SC_LEFS and MACRO_LEFS")
    args = parser.parse_args()

    # Read the views
    lefs = args.lef
    if not lefs:
        if "SC_LEFS" not in os.environ or "MACRO_LEFS" not in os.environ:
            raise InputError("no --lef, and SC_LEFS or MACRO_LEFS is not set")
        lefs = os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
    print(f"reading {len(lefs)} LEF files", flush=True)
    masters = read_lef(lefs)
    print(f"reading {args.def_file}", flush=True)
    units, components, spare_nets = read_def(args.def_file)
    print(f"{len(components)} components", flush=True)

    # Sort the spares by kind and pick out the logic cells
    unknown = sorted({component[1] for component in components if component[1] not in masters})
    if unknown:
        raise InputError(f"masters missing from the LEF files: {' '.join(unknown[:8])}")
    spares = {kind: [] for kind in KINDS}
    ties = 0
    logic = []
    used = []
    for component in components:
        name, master = component[:2]
        kind = masters[master]["class"]
        if masters[master]["size"] is None:
            raise InputError(f"master {master} has no SIZE")
        if name.startswith("spare_"):
            found = SPARE_NAME.match(name)
            if found is None:
                raise InputError(f"spare name {name} gives no kind")
            if found.group(1) == "tie" and kind in TIE_CLASSES:
                ties += 1
            elif not (found.group(1) in KINDS and re.match(KINDS[found.group(1)][0], master)):
                raise InputError(f"spare {name} is a {master}")
            elif spare_nets.get(name) and all(TIE_NET.match(net) for net in spare_nets[name]):
                spares[found.group(1)].append(centre(component, masters, units))
            else:
                # A spare with a pin off its tie net is logic now
                used.append((name, sorted(set(spare_nets.get(name, [])))))
                logic.append((name, centre(component, masters, units)))
        elif kind == "CORE":
            logic.append((name, centre(component, masters, units)))
    if not logic:
        raise InputError("no logic cell")
    total = sum(len(group) for group in spares.values())
    print(f"{len(logic)} logic cells, {total} unused spares ({100.0 * total / len(logic):.2f}%), {ties} spare ties")
    print(f"{len(used)} spares in use, not counted")
    for name, nets in used:
        print(f"  {name} on {' '.join(nets) if nets else 'no net'}")

    # Measure each kind's reach
    points = numpy.array([point for name, point in logic])
    failed = []
    print(f"{'kind':6} {'spares':>6} {'farthest':>9} {'bound':>6}  farthest logic cell")
    for kind, (family, bound) in KINDS.items():
        if not spares[kind]:
            print(f"{kind:6} {0:6} {'-':>9} {bound:6.1f}  FAIL, none found")
            failed.append(f"no {kind} spare")
            continue
        distance = nearest(points, numpy.array(spares[kind]))
        worst = int(distance.argmax())
        name, (x, y) = logic[worst]
        verdict = "PASS" if distance[worst] <= bound else "FAIL"
        print(f"{kind:6} {len(spares[kind]):6} {distance[worst]:9.2f} {bound:6.1f}  {verdict} {name} at "
              f"({x:.2f}, {y:.2f})", flush=True)
        if verdict == "FAIL":
            failed.append(f"{kind} {distance[worst]:.1f} um over {bound:.0f} um")

    if failed:
        print("check-spares: FAILED " + ", ".join(failed))
        return 1
    print("check-spares: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"check-spares: FAILED, cannot run: {error}")
        sys.exit(2)
