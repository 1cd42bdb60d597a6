#!/usr/bin/env python3
"""Die and core of both levels, from the first synthesis of each and its flip-flop inventory."""

import argparse
import math
import re
import sys

UTILIZATION = 0.52
ASPECT = 2.0
ROW = 0.27
SITE = 0.054
STRIP_MIN_HEIGHT = 15.0
STRIP_UTILIZATION = 0.5
TOP_MARGIN = 2.16
PARTITION_MARGIN = 1.08
PARTITION_GAP = 1.08
BUMP_PITCH = 50.0
BUMP_EDGE = 8.0

# Scan flop that replaces each DFFHQNx1, and the ten macros (um2 each, from the kit's LEF)
SCAN_FLOP_AREA = 0.3645
PLAIN_FLOP_AREA = 0.2916
MACROS = {"fakeram_256x128": 16.72 * 84.0, "fakeram7_256x32": 8.36 * 42.0,
          "fakeram7_64x256": 33.25 * 46.8, "fakeregfile_64x64": 8.36 * 28.0}
MACRO_COUNT = {"fakeram_256x128": 4, "fakeram7_256x32": 2, "fakeram7_64x256": 2, "fakeregfile_64x64": 2}


def inventory(stat_file):
    """Cell count, flop count and cell area, macros and blocks aside, from Yosys's stat report."""
    cells = flops = 0
    area = 0.0
    lines = open(stat_file).read().splitlines()
    # Read the whole design's totals, which follow the hierarchy in a hierarchical report
    for index, line in enumerate(lines):
        if "=== design hierarchy ===" in line:
            lines = lines[index:]
            break
    for line in lines:
        match = re.match(r"\s+(\d+)\s+([\d.Ee+]+)\s+(\S+_ASAP7_75t_\w+)\s*$", line)
        if not match:
            continue
        count, total, name = int(match.group(1)), float(match.group(2)), match.group(3)
        cells += count
        area += total
        if name.startswith("DFF"):
            flops += count
    if not cells:
        sys.exit(f"floorplan_size: no cells read from {stat_file}")
    return cells, flops, area


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition_stat", help="Yosys stat report of iecc_ecc")
    parser.add_argument("top_stat", help="Yosys stat report of iecc")
    parser.add_argument("output", help="make include file to write")
    args = parser.parse_args()

    # inventory
    levels = {}
    for level, stat in (("iecc_ecc", args.partition_stat), ("iecc", args.top_stat)):
        cells, flops, area = inventory(stat)
        scan_area = area + flops * (SCAN_FLOP_AREA - PLAIN_FLOP_AREA)
        levels[level] = (cells, flops, scan_area)
        print(f"floorplan_size: {level}: {cells} cells, {flops} flops, {scan_area:.0f} um2 with scan flops")
    macro_area = sum(MACROS[name] * MACRO_COUNT[name] for name in MACROS)
    cell_area = sum(level[2] for level in levels.values())

    # Size the top level's core for the utilization at the aspect ratio
    core_area = (cell_area + macro_area) / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), SITE)
    core_height = snap(core_width / ASPECT, ROW)
    die_width = round(core_width + 2 * TOP_MARGIN, 4)
    die_height = round(core_height + 2 * TOP_MARGIN, 4)
    print(f"floorplan_size: cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 at {UTILIZATION:.0%}: "
          f"core {core_width} x {core_height} um, die {die_width} x {die_height} um")

    # The always-on strip runs along the north edge, tall enough for the shell, and the partition fills the rest
    strip_height = snap(max(STRIP_MIN_HEIGHT, levels["iecc"][2] / (core_width * STRIP_UTILIZATION)), ROW)
    partition_width = core_width
    partition_height = round(core_height - strip_height - PARTITION_GAP, 4)
    partition_core = (PARTITION_MARGIN, PARTITION_MARGIN,
                      round(partition_width - PARTITION_MARGIN, 4), round(partition_height - PARTITION_MARGIN, 4))
    partition_core_area = (partition_core[2] - partition_core[0]) * (partition_core[3] - partition_core[1])
    strip_area = core_width * strip_height
    print(f"floorplan_size: strip {core_width} x {strip_height} um holds the shell at "
          f"{levels['iecc'][2] / strip_area:.0%}")
    print(f"floorplan_size: partition {partition_width} x {partition_height} um, its core at "
          f"{(levels['iecc_ecc'][2] + macro_area) / partition_core_area:.0%}")

    # Bumps on their pitch, centred on the die, with the north row over the middle of the strip
    columns = int((die_width - 2 * BUMP_EDGE) // BUMP_PITCH) + 1
    first_x = (die_width - (columns - 1) * BUMP_PITCH) / 2
    bump_x = [round(first_x + column * BUMP_PITCH, 3) for column in range(columns)]
    north_y = die_height - TOP_MARGIN - strip_height / 2
    bump_y = [round(north_y - row * BUMP_PITCH, 3) for row in range(int((north_y - BUMP_EDGE) // BUMP_PITCH) + 1)]
    print(f"floorplan_size: bumps in {len(bump_y)} rows of {columns}")

    with open(args.output, "w") as out:
        out.write("# Floorplan of both levels, written by scripts/floorplan_size.py from the first synthesis\n")
        out.write(f"export TOP_DIE_AREA = 0 0 {die_width} {die_height}\n")
        out.write(f"export TOP_CORE_AREA = {TOP_MARGIN} {TOP_MARGIN} {round(TOP_MARGIN + core_width, 4)} "
                  f"{round(TOP_MARGIN + core_height, 4)}\n")
        out.write(f"export STRIP_HEIGHT = {strip_height}\n")
        out.write(f"export ECC_ORIGIN = {TOP_MARGIN} {TOP_MARGIN}\n")
        out.write(f"export ECC_DIE_AREA = 0 0 {partition_width} {partition_height}\n")
        out.write("export ECC_CORE_AREA = " + " ".join(str(value) for value in partition_core) + "\n")
        out.write(f"export FLOORPLAN_UTILIZATION = {UTILIZATION}\n")
        out.write("export BUMP_X = " + " ".join(str(x) for x in bump_x) + "\n")
        out.write("export BUMP_Y = " + " ".join(str(y) for y in bump_y) + "\n")


if __name__ == "__main__":
    main()
