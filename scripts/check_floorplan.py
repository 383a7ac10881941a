#!/usr/bin/env python3
"""Floorplan and scan check of the placed block."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = 7
MACROS = ("fakeregfile_128x64", "fakeram_256x64")
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
PIN_EDGES = [
    (r"^(gen_|mux_hold)", "south"),
    (r"^chk_", "west"),
    (r"^(apb_|frame_pulse$|pclk$|presetn$|rst_n$|clk$)", "north"),
    (r"^(scan_|test_mode$)", "east"),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wired_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section, body = words[0], []
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, statements(body))
                section = None
                continue
            if section:
                body.append(line)
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), words[5], int(words[7]), int(words[9]),
                                       float(words[11])))
    return design


def parse_section(design, section, items):
    for item in items:
        words = item.split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
            location = (float(placed.group(2)), float(placed.group(3)), placed.group(4)) if placed else None
            design["components"][words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", item)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            design["pins"][words[1]] = (layer.group(1) if layer else None,
                                        (float(placed.group(2)), float(placed.group(3))) if placed else None)
        elif section == "NETS":
            head = item.split(" + ")[0]
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", item):
                design["wired_layers"].add(layer)


def settings(paths):
    text = "".join(open(path).read() for path in paths)
    values = {}
    for name in ("utilization", "aspect", "halo"):
        found = re.search(r"^set %s (\S+)" % name, text, re.M)
        values[name] = float(found.group(1)) if found else None
    values["signal_layers"] = re.findall(r"set_routing_layers -signal M(\d+)-M(\d+)", text)
    return values


def cell_area(design, sizes, scan_twins):
    area = 0.0
    for master, _ in design["components"].values():
        if master.startswith("TAPCELL") or master in MACROS:
            continue
        twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if scan_twins and twin:
            master = "SDFHx%s_ASAP7_75t_%s" % twin.groups()
        width, height = sizes[master]
        area += width * height
    return area


def core_box(design):
    units = design["units"]
    low_x = min(row[0] for row in design["rows"]) / units
    low_y = min(row[1] for row in design["rows"]) / units
    high_x = max(row[0] + row[3] * row[5] for row in design["rows"]) / units
    high_y = max(row[1] for row in design["rows"]) / units + 0.27
    return low_x, low_y, high_x, high_y


def macro_boxes(design, sizes):
    units = design["units"]
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master in MACROS:
            width, height = sizes[master]
            x, y = (location[0] / units, location[1] / units) if location else (None, None)
            boxes[name] = (master, location[2] if location else None, x, y, x + width if location else None,
                           y + height if location else None)
    return boxes


def follow_chain(design, pin_net, start_net, scan_out):
    chain, net = [], start_net
    while net:
        frontier, seen, step = [net], {net}, None
        while frontier and not step:
            current = frontier.pop(0)
            pins = design["nets"][current]
            if ("PIN", scan_out) in pins:
                return chain, True
            for instance, pin in pins:
                master = design["components"].get(instance, ("",))[0]
                if pin == "SI" and master.startswith("SDFH") and instance not in chain:
                    step = (instance, "QN")
                    chain.append(instance)
                    break
                if pin == "A" and re.match(r"(BUF|HB|INV)", master) and pin_net.get((instance, "Y")) not in seen:
                    seen.add(pin_net.get((instance, "Y")))
                    frontier.append(pin_net.get((instance, "Y")))
        net = pin_net.get(step) if step else None
    return chain, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that hold the settings")
    arguments = parser.parse_args()

    print("reading", arguments.lef)
    sizes = read_lef_sizes(arguments.lef)
    print("reading", arguments.floorplan_def)
    floorplan = read_def(arguments.floorplan_def)
    print("reading", arguments.placed)
    placed = read_def(arguments.placed)
    flow = settings(arguments.settings)

    # Flow settings
    check(flow["utilization"] == UTILIZATION / 100, "flow sets utilization %s" % flow["utilization"])
    check(flow["aspect"] == ASPECT, "flow sets aspect %s" % flow["aspect"])
    check(bool(flow["signal_layers"]) and all(1 <= int(low) <= int(high) <= TOP_SIGNAL_LAYER
                                              for low, high in flow["signal_layers"]),
          "signal routing layers %s within M1 to M%d" % (flow["signal_layers"], TOP_SIGNAL_LAYER))

    # Outline
    core = core_box(floorplan)
    width, height = core[2] - core[0], core[3] - core[1]
    die = [value / floorplan["units"] for value in floorplan["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    macros = macro_boxes(floorplan, sizes)
    macro_area = sum(sizes[box[0]][0] * sizes[box[0]][1] for box in macros.values())
    utilization = 100 * (cell_area(floorplan, sizes, True) + macro_area) / (width * height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "floorplan utilization %.2f%% (cells at scan size and macros over %.2f x %.2f um core)"
          % (utilization, width, height))
    check(abs(width / height / ASPECT - 1) <= ASPECT_TOLERANCE, "core aspect %.4f" % (width / height))
    check(abs(die_width / die_height / ASPECT - 1) <= ASPECT_TOLERANCE, "die aspect %.4f" % (die_width / die_height))

    # Macros
    macros = macro_boxes(placed, sizes)
    lanes = sum(1 for name in placed["pins"] if name.startswith("gen_valid["))
    check(len(macros) == 6 * lanes, "%d macros, six for each of %d lanes" % (len(macros), lanes))
    for name, (master, orientation, x1, y1, x2, y2) in sorted(macros.items()):
        inside = x1 is not None and core[0] - 1e-3 <= x1 and x2 <= core[2] + 1e-3 and \
            core[1] - 1e-3 <= y1 and y2 <= core[3] + 1e-3
        if not inside:
            check(False, "macro %s at (%s, %s) to (%s, %s) lies outside the core" % (name, x1, y1, x2, y2))
    check(all(box[1] in MACRO_ORIENTATIONS and box[2] is not None for box in macros.values()),
          "every macro placed in R0 or MY")
    overlaps = [(a, b) for a in macros for b in macros if a < b and
                macros[a][2] < macros[b][4] and macros[b][2] < macros[a][4] and
                macros[a][3] < macros[b][5] and macros[b][3] < macros[a][5]]
    check(not overlaps, "no macro overlaps another %s" % overlaps[:3])

    # Keep-outs
    halo = flow["halo"] or 0.0
    intruders = []
    units = placed["units"]
    for name, (master, location) in placed["components"].items():
        if master in MACROS or location is None or master not in sizes:
            continue
        x1, y1 = location[0] / units, location[1] / units
        x2, y2 = x1 + sizes[master][0], y1 + sizes[master][1]
        for box in macros.values():
            if x1 < box[4] + halo - 1e-3 and box[2] - halo + 1e-3 < x2 and \
                    y1 < box[5] + halo - 1e-3 and box[3] - halo + 1e-3 < y2:
                intruders.append(name)
    check(not intruders, "no cell within %.1f um of a macro %s" % (halo, intruders[:3]))

    # Pins
    wrong = []
    for name, (layer, location) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if location is None or expected is None:
            wrong.append((name, "unplaced or unknown"))
            continue
        x, y = location[0] / units - die[0], location[1] / units - die[1]
        edges = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        edge = min(edges, key=edges.get)
        if edge != expected or int(layer[1:]) > TOP_SIGNAL_LAYER:
            wrong.append((name, edge, layer))
    check(not wrong, "every pin on its edge and on M%d or below %s" % (TOP_SIGNAL_LAYER, wrong[:3]))
    clock_x = placed["pins"]["clk"][1][0] / units - die[0]
    check(clock_x > 0.95 * die_width, "clk at the northeast corner (x %.1f of %.1f um)" % (clock_x, die_width))
    scan_chains = sum(1 for name in placed["pins"] if name.startswith("scan_in["))
    check(2 <= lanes <= 4, "%d lanes, within 2 to 4" % lanes)
    check(scan_chains == 2 * lanes + 2, "%d scan chains for %d lanes" % (scan_chains, lanes))
    for bus, axis in (("gen_valid", 0), ("chk_valid", 1)):
        positions = [placed["pins"]["%s[%d]" % (bus, lane)][1][axis] for lane in range(lanes)]
        check(positions == sorted(positions), "%s lanes in order from lane 0" % bus)

    # Routing layers
    high = [layer for layer in placed["wired_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
    check(not high, "no signal wire above M%d %s" % (TOP_SIGNAL_LAYER, high))

    # Scan chains
    scan_flops = {name for name, (master, _) in placed["components"].items() if master.startswith("SDFH")}
    pin_net = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    stitched = set()
    for chain in range(scan_chains):
        start = next((net for net, pins in placed["nets"].items() if ("PIN", "scan_in[%d]" % chain) in pins), None)
        flops, closed = follow_chain(placed, pin_net, start, "scan_out[%d]" % chain) if start else ([], False)
        check(closed and flops, "scan chain %d: %d flops from scan_in to scan_out" % (chain, len(flops)))
        stitched.update(flops)
    check(stitched == scan_flops, "every scan flop on a chain (%d of %d)" % (len(stitched), len(scan_flops)))

    if failures:
        print("FLOORPLAN CHECK FAILED: %d items" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
