#!/usr/bin/env python3
"""Power sources of both levels for sign-off's drop analysis, from their floorplans."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_TRACK_STEP, ROOT, facts_of  # noqa: E402

PAD_HALF = 8.0
PAD_POINTS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def make_variables():
    """The floorplan's values, from flow/floorplan.mk."""
    values = {}
    for line in open(os.path.join(ROOT, "flow", "floorplan.mk")):
        if line.startswith("export "):
            name, _, value = line[len("export "):].partition(" = ")
            values[name.strip()] = [float(word) for word in value.split()]
    return values


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bump_sources(straps, floorplan):
    """Points on the M9 straps under each bump: north row VDD and VSS, the rest VDD_ECC and VSS."""
    sources = {"VDD": [], "VDD_ECC": [], "VSS": []}
    for row, bump_y in enumerate(floorplan["BUMP_Y"]):
        for column, bump_x in enumerate(floorplan["BUMP_X"]):
            net = "VSS" if column % 2 else ("VDD" if row == 0 else "VDD_ECC")
            for box in straps.get(net, {}).get("M9", []):
                x, _ = centre(box)
                if abs(x - bump_x) > PAD_HALF:
                    continue
                for step in PAD_POINTS:
                    y = bump_y + step
                    if box[1] <= y <= box[3]:
                        sources[net].append(("M9", round(x, 3), round(y, 3)))
    return sources


def placed_origin(origin):
    """The partition's origin in the top: scripts/place_partition.tcl takes the floorplan's x down to
    a multiple of the M3, M5 and M7 track pitches (0.036, 0.048 and 0.064 um)."""
    return [math.floor(origin[0] / PIN_TRACK_STEP + 1e-6) * PIN_TRACK_STEP, origin[1]]


def crossing_sources(partition_straps, top_straps, origin):
    """Points where the top level's M8 straps cross the partition's M7 straps of the same net."""
    sources = {}
    for net in ("VDD_ECC", "VSS"):
        points = []
        for m8 in top_straps.get(net, {}).get("M8", []):
            _, y = centre(m8)
            y -= origin[1]
            for m7 in partition_straps.get(net, {}).get("M7", []):
                x, _ = centre(m7)
                if m7[1] <= y <= m7[3] and m8[0] - origin[0] <= x <= m8[2] - origin[0]:
                    points.append(("M7", round(x, 3), round(y, 3)))
        sources[net] = sorted(set(points))
    return sources


def write_sources(path, sources, title):
    with open(path, "w") as out:
        out.write(f"# {title}, written by scripts/power_sources.py from the floorplans\n")
        out.write("[power.sources]\n")
        for net, points in sources.items():
            if not points:
                sys.exit(f"power_sources: no source point on {net}")
            rows = ",\n    ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
            out.write(f"{net} = [\n    {rows},\n]\n")
        print(f"power_sources: {path}: " + ", ".join(f"{len(points)} on {net}" for net, points in sources.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="database of iecc_ecc with its grid")
    parser.add_argument("top", help="database of iecc with its grid")
    args = parser.parse_args()
    floorplan = make_variables()
    partition = facts_of(args.partition, "1.0")
    top = facts_of(args.top, "1.0")
    write_sources(os.path.join(ROOT, "signoff", "iecc.sources.toml"), bump_sources(top["straps"], floorplan),
                  "Bump points of the top level")
    write_sources(os.path.join(ROOT, "signoff", "iecc_ecc.sources.toml"),
                  crossing_sources(partition["straps"], top["straps"], placed_origin(floorplan["ECC_ORIGIN"])),
                  "The partition's feed points, where the top level's M8 straps cross its M7 straps")


if __name__ == "__main__":
    main()
