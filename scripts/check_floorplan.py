#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import math
import argparse
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "FLOORPLAN_UTILIZATION",
            "ECC_ORIGIN", "SCAN_CHAINS", "CORNERS", "SYNTH_HIERARCHICAL", "SKIP_CTS_REPAIR_TIMING"]
UTILIZATION_TOLERANCE = 0.06
LOGIC_CHANNEL = 10.0
MAX_CHAIN = 1500
PIN_LAYERS = {"M3", "M5", "M7"}
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
EDGE = 0.01
# the least common multiple of the M3 (0.036 um), M5 (0.048 um) and M7 (0.064 um) track pitches
PIN_TRACK_STEP = 0.576
# place_macro moves a macro onto its pins' tracks, up to this far from where it was asked
TRACK_SNAP = 0.1


def settings_of(level):
    """The flow's settings of a level, as its make files give them."""
    config = os.path.join(ROOT, "flow", level, "config.mk")
    command = ["make", "-s", "-f", os.path.join(FLOW_HOME, "Makefile"), f"DESIGN_CONFIG={config}"]
    command += [f"print-{name}" for name in SETTINGS]
    text = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout
    found = {}
    for line in text.splitlines():
        name, _, value = line.partition(": ")
        if name.strip() in SETTINGS:
            found[name.strip()] = value.strip()
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        sys.exit(f"check_floorplan: the flow gives no value for {', '.join(missing)}")
    return found


def facts_of(database, halo):
    """What the floorplan check judges in one database, from floorplan_facts.tcl."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        environment = dict(os.environ, FACTS_DB=database, FACTS_OUT=output, MACRO_ROWS_HALO_X=halo)
        script = os.path.join(ROOT, "scripts", "floorplan_facts.tcl")
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], env=environment,
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(output):
            sys.exit(f"check_floorplan: reading {database} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return json.load(open(output))


class Verdict:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, what):
        print(f"check_floorplan: {'ok  ' if passed else 'FAIL'} {what}")
        if not passed:
            self.failures += 1


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_side(macro):
    edges = macro["pin_edges"]
    return edges[0] if len(edges) == 1 else None


def facing_region(macro, depth):
    """The region of the given depth in front of a macro's pin edge."""
    x0, y0, x1, y1 = macro["box"]
    side = pin_side(macro)
    if side == "west":
        return [x0 - depth, y0, x0, y1]
    if side == "east":
        return [x1, y0, x1 + depth, y1]
    return None


def check_settings(verdict, level, settings):
    verdict.judge(settings["MAX_ROUTING_LAYER"] == "M7", f"{level}: signals route up to M7 "
                  f"(MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']})")
    verdict.judge(settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS, f"{level}: lowest routing layer "
                  f"{settings['MIN_ROUTING_LAYER']}")
    verdict.judge(settings["CORNERS"].split() == ["slow", "fast"], f"{level}: the flow repairs the slow and fast "
                  f"corners ({settings['CORNERS']})")
    verdict.judge(settings["SYNTH_HIERARCHICAL"] == "1", f"{level}: hierarchical synthesis")
    verdict.judge(settings["SKIP_CTS_REPAIR_TIMING"] == "1", f"{level}: timing repair after the tree "
                  "runs with the budgets re-read")


def check_common(verdict, level, facts, settings):
    """Rules of every level: halos, ports, supplies and scan."""
    die, core = facts["die"], facts["core"]

    # keep-outs
    intruders = facts["halo_intruders"]
    verdict.judge(not intruders, f"{level}: no cell within {settings['MACRO_ROWS_HALO_X']} um of a macro"
                  + (f" ({', '.join(intruders[:3])})" if intruders else ""))

    # ports on the north edge, on vertical pin layers
    ports = facts["ports"]
    off_north = [name for name, port in ports.items() if abs(port["box"][3] - die[3]) > EDGE]
    bad_layer = [name for name, port in ports.items() if port["layer"] not in PIN_LAYERS]
    verdict.judge(ports and not off_north, f"{level}: all {len(ports)} ports on the north edge"
                  + (f" ({len(off_north)} are not, such as {off_north[0]})" if off_north else ""))
    verdict.judge(not bad_layer, f"{level}: ports on {', '.join(sorted(PIN_LAYERS))}"
                  + (f" ({bad_layer[0]} is on {ports[bad_layer[0]]['layer']})" if bad_layer else ""))

    # supply grids
    for net, layers in sorted(facts["supplies"].items()):
        verdict.judge(bool(layers), f"{level}: supply {net} has a grid ({' '.join(sorted(layers))})")

    # scan
    flops, scan_flops = facts["flops"], facts["scan_flops"]
    verdict.judge(flops > 0 and scan_flops == flops, f"{level}: {scan_flops} of {flops} flops are scan flops")
    chains = facts["chains"]
    expected = settings["SCAN_CHAINS"].split()
    stitched = [chain for chain in chains.values() if chain["length"]]
    if stitched:
        for index in expected:
            chain = chains.get(index, {"length": 0, "ends": ""})
            verdict.judge(0 < chain["length"] <= MAX_CHAIN and chain["ends"] == f"scan_out[{index}]",
                          f"{level}: chain {index} has {chain['length']} flops, at most {MAX_CHAIN}, "
                          f"and ends at {chain['ends'] or 'no port'}")
        total = sum(chain["length"] for chain in chains.values())
        verdict.judge(total == scan_flops, f"{level}: the chains hold {total} of {scan_flops} scan flops")
    else:
        print(f"check_floorplan: note {level}: no chain is stitched yet")
    return die, core


def check_partition(verdict, facts, settings):
    level = "iecc_ecc"
    die, core = check_common(verdict, level, facts, settings)
    macros = facts["macros"]
    macro_area = sum(area(macro["box"]) for macro in macros)
    utilization = (facts["cell_area"] + facts["tap_area"] + macro_area) / area(core)
    target = float(settings["FLOORPLAN_UTILIZATION"])
    verdict.judge(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{level}: utilization {utilization:.1%} within {UTILIZATION_TOLERANCE:.0%} of {target:.0%}")

    # Every macro is fixed, inside the core, with its pins on one long edge facing logic
    verdict.judge(len(macros) == 10, f"{level}: {len(macros)} macros, of 10")
    middle = (core[0] + core[2]) / 2
    for macro in macros:
        name = macro["name"]
        inside = core[0] - EDGE <= macro["box"][0] and macro["box"][2] <= core[2] + EDGE and \
            core[1] - EDGE <= macro["box"][1] and macro["box"][3] <= core[3] + EDGE
        verdict.judge(macro["status"] in ("FIRM", "LOCKED") and inside, f"{name}: fixed inside the core")
        side = pin_side(macro)
        region = facing_region(macro, LOGIC_CHANNEL)
        clear = region is not None and core[0] - EDGE <= region[0] and region[2] <= core[2] + EDGE and \
            not any(overlaps(region, other["box"]) for other in macros if other is not macro)
        verdict.judge(clear, f"{name}: pins on its {side or 'unknown'} edge face {LOGIC_CHANNEL} um of logic")
        channel = "0" if "u_ch0/" in name else "1"
        in_half = macro["box"][2] <= middle + EDGE if channel == "0" else macro["box"][0] >= middle - EDGE
        verdict.judge(in_half, f"{name}: in the {'west' if channel == '0' else 'east'} half")

    # Pairs face each other pin to pin, and the parity data pair stands at the outer corner
    for channel, outer in (("0", "west"), ("1", "east")):
        own = [macro for macro in macros if f"u_ch{channel}/" in macro["name"]]
        for first_master, second_master in (("fakeram_256x128", "fakeram_256x128"),
                                            ("fakeram7_256x32", "fakeram7_64x256")):
            first = [macro for macro in own if macro["master"] == first_master]
            second = [macro for macro in own if macro["master"] == second_master]
            pair = first[:2] if first_master == second_master else first[:1] + second[:1]
            if len(pair) != 2:
                verdict.judge(False, f"channel {channel}: a {first_master} and {second_master} pair")
                continue
            west, east = sorted(pair, key=lambda macro: macro["box"][0])
            gap = east["box"][0] - west["box"][2]
            facing = pin_side(west) == "east" and pin_side(east) == "west"
            verdict.judge(facing and gap >= LOGIC_CHANNEL, f"channel {channel}: {west['master']} and "
                          f"{east['master']} face pin to pin across {gap:.2f} um")
        parity = [macro for macro in own if macro["master"] == "fakeram_256x128"]
        on_south = all(abs(macro["box"][1] - core[1]) <= TRACK_SNAP for macro in parity)
        if outer == "west":
            flush = any(abs(macro["box"][0] - core[0]) <= TRACK_SNAP for macro in parity)
        else:
            flush = any(abs(macro["box"][2] - core[2]) <= TRACK_SNAP for macro in parity)
        verdict.judge(on_south and flush, f"channel {channel}: parity data flush with the south and {outer} core edges")


def check_top(verdict, facts, partition, settings, pin_order):
    level = "iecc"
    die, core = check_common(verdict, level, facts, settings)
    blocks = [macro for macro in facts["macros"] if macro["master"] == "iecc_ecc"]
    verdict.judge(len(blocks) == 1, f"{level}: one iecc_ecc block")
    if not blocks:
        return
    block = blocks[0]
    origin = [float(value) for value in settings["ECC_ORIGIN"].split()]
    # scripts/place_partition.tcl takes the origin's x down to a multiple of the M3, M5 and M7 pitches
    origin[0] = math.floor(origin[0] / PIN_TRACK_STEP + 1e-6) * PIN_TRACK_STEP
    verdict.judge(abs(block["box"][0] - origin[0]) <= EDGE and abs(block["box"][1] - origin[1]) <= EDGE,
                  f"{level}: the partition stands at its origin {origin}")
    strip = core[3] - block["box"][3]
    verdict.judge(strip >= 15.0, f"{level}: the always-on strip above the partition is {strip:.2f} um tall")

    # Utilization of the top level's core by the cells and macros of both levels
    if partition is not None:
        partition_macros = sum(area(macro["box"]) for macro in partition["macros"])
        used = facts["cell_area"] + facts["tap_area"] + partition["cell_area"] + partition["tap_area"] + partition_macros
        utilization = used / area(core)
        target = float(settings["FLOORPLAN_UTILIZATION"])
        verdict.judge(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"design: utilization {utilization:.1%} of the top core within {UTILIZATION_TOLERANCE:.0%} of {target:.0%}")

        # The partition's pins stand under the top-level pins they connect to
        misaligned = []
        for top_pin, partition_pin in pin_order:
            if top_pin in facts["ports"] and partition_pin in partition["ports"]:
                top_x = (facts["ports"][top_pin]["box"][0] + facts["ports"][top_pin]["box"][2]) / 2
                part_box = partition["ports"][partition_pin]["box"]
                part_x = (part_box[0] + part_box[2]) / 2 + origin[0]
                if abs(top_x - part_x) > 0.1:
                    misaligned.append(partition_pin)
        verdict.judge(not misaligned, f"{level}: partition pins under their top-level pins"
                      + (f" ({len(misaligned)} are not, such as {misaligned[0]})" if misaligned else ""))


def read_pin_order():
    pairs = []
    for line in open(os.path.join(ROOT, "flow", "pin_order.txt")):
        if line.startswith("#"):
            continue
        _, top_pin, partition_pin = line.split()
        pairs.append((top_pin, partition_pin))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", help="placed database of iecc_ecc")
    parser.add_argument("--top", help="placed database of iecc")
    parser.add_argument("--facts", help="read the facts and settings from this JSON file instead")
    parser.add_argument("--save", help="write the facts and settings that were read to this JSON file")
    args = parser.parse_args()

    # facts
    if args.facts:
        print(f"check_floorplan: reading facts from {args.facts}")
        gathered = json.load(open(args.facts))
    else:
        if not args.partition:
            sys.exit("check_floorplan: give --partition (and --top), or --facts")
        gathered = {"settings": {}, "levels": {}}
        for level, database in (("iecc_ecc", args.partition), ("iecc", args.top)):
            if not database:
                continue
            if not os.path.exists(database):
                sys.exit(f"check_floorplan: {database} does not exist")
            print(f"check_floorplan: reading the settings of {level}")
            settings = settings_of(level)
            gathered["settings"][level] = settings
            print(f"check_floorplan: reading {database}")
            gathered["levels"][level] = facts_of(database, settings["MACRO_ROWS_HALO_X"])
        if args.save:
            json.dump(gathered, open(args.save, "w"), indent=1)

    # judgement
    verdict = Verdict()
    for level, settings in gathered["settings"].items():
        check_settings(verdict, level, settings)
    partition = gathered["levels"].get("iecc_ecc")
    if partition is not None:
        check_partition(verdict, partition, gathered["settings"]["iecc_ecc"])
    if "iecc" in gathered["levels"]:
        check_top(verdict, gathered["levels"]["iecc"], partition, gathered["settings"]["iecc"], read_pin_order())
    if verdict.failures:
        print(f"check_floorplan: FAIL, {verdict.failures} rules broken")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
