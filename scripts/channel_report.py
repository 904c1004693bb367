#!/usr/bin/env python3
"""Cell density in the SRAM channels of the placed dpd layout."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as layout  # noqa: E402

FILL_PREFIXES = ("FILLER", "FILLERxp", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", help="global route congestion report")
    args = parser.parse_args()

    # Read the cell sizes and the placed design
    lef = layout.Lef()
    for path in args.lef:
        lef.read(path)
    design = layout.Def(args.def_file)
    um = design.um
    srams = {}
    for name, component in design.components.items():
        if component["master"] == layout.SRAM_MASTER:
            short = name.split(".")[-2] if name.count(".") >= 1 else name
            width, height = lef.macros[component["master"]]["size"]
            x, y = (um(value) for value in component["location"])
            srams[short] = (x, y, x + width, y + height)
    if len(srams) != 2 * len(layout.SRAM_PAIRS):
        print(f"channel_report: found {len(srams)} SRAMs, expected {2 * len(layout.SRAM_PAIRS)}")
        return 1

    # Take each channel as the space between a pair's facing edges over the SRAM height
    channels = []
    for west, east in layout.SRAM_PAIRS:
        box = (srams[west][2], srams[west][1], srams[east][0], srams[west][3])
        channels.append((f"{west}/{east}", box))

    # Add up the cell area whose origin lies in each channel
    areas = {name: 0.0 for name, _ in channels}
    counts = {name: 0 for name, _ in channels}
    for component in design.components.values():
        master = component["master"]
        if master == layout.SRAM_MASTER or master.startswith(FILL_PREFIXES):
            continue
        if component["location"] is None or master not in lef.macros:
            continue
        width, height = lef.macros[master]["size"]
        x, y = (um(value) for value in component["location"])
        for name, (x0, y0, x1, y1) in channels:
            if x0 <= x < x1 and y0 <= y < y1:
                areas[name] += width * height
                counts[name] += 1

    # Count congestion markers of the global route inside each channel
    markers = {name: 0 for name, _ in channels}
    if args.congestion:
        with open(args.congestion) as handle:
            for line in handle:
                if "bbox" not in line:
                    continue
                values = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                x = (float(values[2]) + float(values[5])) / 2
                y = (float(values[3]) + float(values[6])) / 2
                for name, (x0, y0, x1, y1) in channels:
                    if x0 <= x < x1 and y0 <= y < y1:
                        markers[name] += 1

    print(f"{'channel':14} {'width_um':>9} {'cells':>6} {'density':>8} {'markers':>8}")
    for name, (x0, y0, x1, y1) in channels:
        density = areas[name] / ((x1 - x0) * (y1 - y0))
        print(f"{name:14} {x1 - x0:9.2f} {counts[name]:6d} {density:8.1%} {markers[name]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
