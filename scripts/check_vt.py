#!/usr/bin/env python3
"""Threshold flavours of the dpd layout."""

import argparse
import collections
import re
import sys

SLVT_LIMIT = 25.0
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
# Fill, decap and taps carry no logic, and the macros have no flavour
LEFT_OUT = ("BLOCK", "CORE SPACER", "CORE WELLTAP")
SHOWN = 8


class InputError(Exception):
    pass


def read_lef(paths):
    """Class and output pins of every master."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = re.sub(r"#.*", "", line).replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "outputs": set()}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if match is None:
        raise InputError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Instance masters, and the instance pins on clock nets."""
    with open(path) as handle:
        text = handle.read()

    count, body = section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {statement.strip()[:80]}")
        components[words[1]] = words[2]
    if len(components) != count:
        raise InputError(f"COMPONENTS gives {count} but {len(components)} were read")

    count, body = section(text, "NETS")
    nets = clock_nets = 0
    clock_pins = []
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise InputError(f"unparsed net: {statement.strip()[:80]}")
        nets += 1
        head = statement.split("+", 1)
        options = head[1].split() if len(head) > 1 else []
        if "USE" not in options or options[options.index("USE") + 1] != "CLOCK":
            continue
        clock_nets += 1
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
            if instance != "PIN":
                clock_pins.append((instance, pin))
    if nets != count:
        raise InputError(f"NETS gives {count} but {nets} were read")
    return components, clock_nets, clock_pins


def flavour(master):
    match = CELL_NAME.match(master)
    if match is None:
        raise InputError(f"master {master} has no threshold suffix")
    return match.group(1), FLAVOURS[match.group(2)]


def share(count, total):
    return 100.0 * count / total if total else 0.0


def report_flavours(label, names, components):
    """Print the flavours of a group of instances; True if all are LVT."""
    if not names:
        raise InputError(f"no {label} found")
    by_flavour = collections.defaultdict(list)
    for name in names:
        by_flavour[flavour(components[name])[1]].append(name)
    figures = ", ".join(f"{tag} {len(by_flavour[tag])}" for tag in FLAVOURS.values())
    others = sorted(name for tag, group in by_flavour.items() if tag != "LVT" for name in group)
    print(f"{'PASS' if not others else 'FAIL'} {label}: {len(names)} cells, {figures}", flush=True)
    for name in others[:SHOWN]:
        print(f"    not LVT: {name} {components[name]}")
    if len(others) > SHOWN:
        print(f"    and {len(others) - SHOWN} more")
    return not others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    # Read the views
    print(f"reading {len(args.lef)} LEF files", flush=True)
    masters = read_lef(args.lef)
    print(f"reading {args.def_file}", flush=True)
    components, clock_nets, clock_pins = read_def(args.def_file)
    print(f"{len(components)} components, {clock_nets} clock nets", flush=True)

    # Sort the instances by master class
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise InputError(f"masters missing from the LEF files: {' '.join(unknown[:SHOWN])}")
    left_out = collections.Counter()
    left_masters = collections.defaultdict(set)
    cells = []
    for name, master in components.items():
        kind = masters[master]["class"]
        if kind in LEFT_OUT:
            left_out[kind] += 1
            left_masters[kind].add(re.sub(r"_ASAP7_75t_\w+$", "", master))
        else:
            cells.append(name)
    for kind in LEFT_OUT:
        print(f"left out, class {kind}: {left_out[kind]} ({' '.join(sorted(left_masters[kind])) or 'none'})")
    if not cells:
        raise InputError("no standard cell to count")

    # Count the flavours
    counts = collections.Counter(flavour(components[name])[1] for name in cells)
    print(f"standard cells: {len(cells)}")
    for tag in FLAVOURS.values():
        print(f"    {tag:5} {counts[tag]:7} {share(counts[tag], len(cells)):6.2f}%")
    passed = True
    slvt = share(counts["SLVT"], len(cells))
    ok = slvt <= SLVT_LIMIT
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {slvt:.2f}% against at most {SLVT_LIMIT:.0f}%", flush=True)
    passed &= ok

    # Check the flops, the clock gates and the clock tree
    flops = [name for name in cells if flavour(components[name])[0].startswith(("DFF", "SDF"))]
    gates = [name for name in cells if flavour(components[name])[0].startswith("ICG")]
    buffers = [name for name in cells if name.startswith("clkbuf")]
    drivers = sorted({instance for instance, pin in clock_pins
                      if pin in masters[components[instance]]["outputs"] and instance in cells})
    passed &= report_flavours("flip-flops (DFF, SDF)", flops, components)
    passed &= report_flavours("clock gates (ICG)", gates, components)
    passed &= report_flavours("clock buffers (clkbuf)", buffers, components)
    passed &= report_flavours("drivers of clock nets", drivers, components)
    families = collections.Counter(flavour(components[name])[0] for name in drivers)
    print("    " + ", ".join(f"{family} {number}" for family, number in sorted(families.items())))

    print("check-vt: " + ("passed" if passed else "FAILED"))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"check-vt: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
