#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# utilization may differ from the target by this many percentage points
UTILIZATION_TOLERANCE = 2.0
# top edges of the SRAM rows may sit this far inside the channel, the step of
# the 6.9 um grid that they are placed on
ROW_STEP = 6.9
EPSILON = 0.01
LINKS = 10
CHAINS = 16
WIDE_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
NARROW_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
SOUTH_PORTS = re.compile(r"^(cmd_|ro_|scan_|core_clk$|core_rst_n$|test_mode$)")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = assignment.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"{name} is not set in the flow settings")
    return settings[name]


def overlap(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def covers(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < EPSILON else None


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by flow/scripts/floorplan_report.tcl")
    parser.add_argument("settings", help="flow/config.mk")
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    settings = read_settings(arguments.settings)
    target = float(setting(settings, "OUTLINE_UTILIZATION"))
    keepout_size = float(setting(settings, "KEEPOUT_SIZE"))
    channel = float(setting(settings, "MACRO_CHANNEL"))

    die = report["die"]
    core = report["core"]
    macros = report["macros"]
    pins = report["pins"]

    # routing layers
    layers = (setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER"))
    check("routing layers", layers == ("met1", "met4"), f"signals on {layers[0]} to {layers[1]}")

    # keep-out
    keepout = [core[2] - keepout_size, core[3] - keepout_size, core[2], core[3]]
    hard = [blockage["box"] for blockage in report["placement_blockages"] if not blockage["soft"]]
    check("keep-out placement blockage", any(covers(box, keepout) for box in hard),
          f"{keepout_size:.0f} um square at the core's north-east corner")
    for layer in ("met1", "met2", "met3"):
        boxes = [item["box"] for item in report["obstructions"] if item["layer"] == layer]
        check(f"keep-out routing blockage {layer}", any(covers(box, keepout) for box in boxes),
              f"{len(boxes)} obstructions on {layer}")
    blocked = report["cells_in_hard_blockages"]
    check("keep-out free of cells", not blocked, f"{len(blocked)} cells inside" + (f", first {blocked[0]}" if blocked else ""))
    edge_pins = [pin["name"] for pin in pins if pin["box"] and (
        (side(pin["box"], die) == "north" and pin["box"][2] > keepout[0] + EPSILON)
        or (side(pin["box"], die) == "east" and pin["box"][3] > keepout[1] + EPSILON))]
    check("keep-out edges free of pins", not edge_pins, f"{len(edge_pins)} pins on its edges")

    # utilization outside the keep-out
    macro_area = sum(area(macro["box"]) for macro in macros)
    free_area = area(core) - area(keepout)
    utilization = 100.0 * (report["cell_area"] + macro_area) / free_area
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% of the core outside the keep-out, target {target:.0f}% within {UTILIZATION_TOLERANCE} points")

    # pin sides
    unplaced = [pin["name"] for pin in pins if pin["box"] is None or pin["status"] == "NONE"]
    check("pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    wrong = []
    for pin in pins:
        if pin["box"] is None:
            continue
        name = pin["name"]
        if name.startswith("rx_"):
            expected = "west"
        elif name.startswith(("l1_", "l2_")):
            expected = "east"
        elif SOUTH_PORTS.match(name):
            expected = "south"
        else:
            expected = "no side"
        if side(pin["box"], die) != expected:
            wrong.append(f"{name} on {side(pin['box'], die)}, not {expected}")
    check("pin sides", not wrong, f"{len(pins)} pins" + (f", {len(wrong)} wrong, first {wrong[0]}" if wrong else ""))

    # one slice of the west edge a link, link 0 southmost, its clock in the middle
    slice_height = (core[3] - core[1]) / LINKS
    outside = []
    for pin in pins:
        if pin["box"] is None or not pin["name"].startswith("rx_"):
            continue
        index = bit(pin["name"])
        link = index // 32 if pin["name"].startswith("rx_data") else index
        bottom = core[1] + link * slice_height
        y = centre(pin["box"])[1]
        if not bottom - EPSILON <= y <= bottom + slice_height + EPSILON:
            outside.append(pin["name"])
        elif pin["name"].startswith("rx_clk") and abs(y - bottom - slice_height / 2) > slice_height / 6:
            outside.append(pin["name"])
    check("link slices", not outside, f"{LINKS} slices of {slice_height:.1f} um" + (f", {len(outside)} pins outside, first {outside[0]}" if outside else ""))

    # macros
    by_name = {macro["name"]: macro for macro in macros}
    banks = {int(match.group(1)): macro for name, macro in by_name.items()
             for match in [re.search(r"u_history[./]u_bank(\d+)[./]", name)] if match}
    buffers = [macro for name, macro in by_name.items() if re.search(r"u_readout[./]u_buffer[./]", name)]
    delays = [macro for name, macro in by_name.items() if re.search(r"u_clusters[./]u_delay[./]u_ram[./]", name)]
    check("macro count", len(macros) == 7 and len(banks) == 5 and len(buffers) == 1 and len(delays) == 1,
          f"{len(banks)} history banks, {len(buffers)} readout buffer, {len(delays)} cluster delay")
    if len(banks) != 5 or len(buffers) != 1 or len(delays) != 1:
        raise SystemExit(finish())
    readout = buffers[0]
    delay = delays[0]
    masters = all(macro["master"] == WIDE_MACRO for macro in list(banks.values()) + [readout]) and delay["master"] == NARROW_MACRO
    check("macro masters", masters, "512x32 banks and buffer, 256x32 cluster delay")
    unfixed = [macro["name"] for macro in macros if macro["status"] not in ("FIRM", "LOCKED", "COVER")]
    check("macros fixed", not unfixed, f"{len(unfixed)} not fixed")

    north = [macro for macro in banks.values() if die[3] - macro["box"][3] <= channel + ROW_STEP + EPSILON]
    south = [macro for macro in list(banks.values()) + [readout] if macro["box"][1] - die[1] <= channel + ROW_STEP + EPSILON]
    check("north row", len(north) == 3 and all(macro["orient"] == "R0" for macro in north),
          f"{len(north)} banks along the north edge, orientations {sorted(macro['orient'] for macro in north)}")
    check("south row", len(south) == 3 and readout in south and all(macro["orient"] == "MX" for macro in south),
          f"{len(south)} macros along the south edge with the readout buffer, orientations {sorted(macro['orient'] for macro in south)}")
    band_bottom = max(macro["box"][3] for macro in south) if south else die[1]
    band_top = min(macro["box"][1] for macro in north) if north else die[3]
    delay_x, delay_y = centre(delay["box"])
    check("cluster delay", delay["orient"] == "MX" and delay_x > (die[0] + die[2]) / 2
          and band_bottom < delay["box"][1] and delay["box"][3] < band_top and delay_y < (band_bottom + band_top) / 2,
          f"{delay['orient']} at {delay_x:.0f}, {delay_y:.0f} um, south-east of the band")
    readout_pins = [centre(pin["box"])[0] for pin in pins if pin["box"] and re.match(r"^ro_(data|valid)", pin["name"])]
    check("readout pins", bool(readout_pins) and all(readout["box"][0] <= x <= readout["box"][2] for x in readout_pins),
          f"{len(readout_pins)} readout pins under the readout buffer")

    # channels between macros, to the die edges and to the keep-out
    narrow = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first["box"], second["box"]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < channel - EPSILON:
                narrow.append(f"{first['name']} and {second['name']} {gap:.1f} um apart")
        box = first["box"]
        edge_gap = min(box[0] - die[0], die[2] - box[2], box[1] - die[1], die[3] - box[3])
        if edge_gap < channel - EPSILON:
            narrow.append(f"{first['name']} {edge_gap:.1f} um from the die edge")
        keepout_gap = max(keepout[0] - box[2], box[0] - keepout[2], keepout[1] - box[3], box[1] - keepout[3])
        if keepout_gap < channel - EPSILON:
            narrow.append(f"{first['name']} {keepout_gap:.1f} um from the keep-out")
    check("macro channels", not narrow, f"at least {channel:.0f} um" + (f", {len(narrow)} short, first {narrow[0]}" if narrow else ""))

    # scan chains, once the flow stitches them
    chains = report["scan_chains"]
    stitched = os.path.exists(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts", "scan_stitch.tcl"))
    complete = [chain for chain in chains if chain["scan_out"] and chain["flops"] > 0]
    if stitched or any(chain["flops"] > 0 for chain in chains):
        check("scan chains", len(complete) == CHAINS and len(chains) == CHAINS,
              f"{len(complete)} complete chains of {CHAINS}, {sum(chain['flops'] for chain in complete)} flops")
    else:
        print("NOTE scan chains: not stitched by this flow yet")

    return finish()


def finish():
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        sys.exit(2)
