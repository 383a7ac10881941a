#!/usr/bin/env python3
"""Floorplan, scan and spare cell check of the placed block."""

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
CLOCK_PORTS = ("clk", "pclk")
SPARE_REACH = 25.0
ROW_SAMPLE = 1.0
ROW_HEIGHT = 0.27
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")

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


def read_lef_pins(folder):
    pins = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    pins[name] = {}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[name].pop(pin, None)
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "END" and words[1] == name:
                    name = None
    return pins


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wired_layers": set(), "directions": {},
              "sections": set()}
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
                design["sections"].add(section)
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
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            design["directions"][words[1]] = direction.group(1) if direction else None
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


def read_spare_plan(path):
    plan = {"gates": [], "flop": None, "tie": None}
    if not os.path.isfile(path):
        return plan, ["no file %s" % path]
    text = open(path).read()
    problems = []
    table = re.search(r"^set spare_gates \{\n(.*?)^\}", text, re.M | re.S)
    if table is None:
        problems.append("no spare_gates table")
    else:
        for line in table.group(1).splitlines():
            words = line.split()
            if not words:
                continue
            if len(words) == 3 and re.match(r"[a-z]\w*$", words[0]) and re.match(r"[1-9]\d*$", words[2]):
                plan["gates"].append((words[0], words[1], int(words[2])))
            else:
                problems.append("unread line '%s'" % line.strip())
    for role in ("flop", "tie"):
        found = re.findall(r"^set spare_%s (\S+)\s*$" % role, text, re.M)
        if len(found) == 1:
            plan[role] = found[0]
        else:
            problems.append("%d settings of spare_%s" % (len(found), role))
    kinds = [kind for kind, _, _ in plan["gates"]]
    if not kinds or len(set(kinds)) != len(kinds) or {"tie", "flop"} & set(kinds):
        problems.append("gate kinds %s empty, repeated or named tie or flop" % kinds)
    return plan, problems


def net_driver(design, lef_pins, net):
    for instance, pin in design["nets"].get(net, ()):
        master = design["components"].get(instance, ("",))[0]
        if lef_pins.get(master, {}).get(pin) == "OUTPUT":
            return instance, master
    return None, None


def trace_source(design, lef_pins, pin_net, net, through):
    """Input port at the root of a net, traced back through cells whose master starts with a prefix in through"""
    seen = []
    while net is not None and net not in seen:
        seen.append(net)
        ports = [pin for instance, pin in design["nets"].get(net, ()) if instance == "PIN" and
                 design["directions"].get(pin) == "INPUT"]
        if ports:
            return ports[0], None, len(seen) - 1
        instance, master = net_driver(design, lef_pins, net)
        if master and master.startswith(through):
            net = pin_net.get((instance, "CLK" if master.startswith("ICG") else "A"))
        else:
            return None, "%s driven by %s %s" % (net, master or "nothing", instance or ""), len(seen) - 1
    return None, "open or looped net", len(seen)


def group_centres(design, sizes, groups):
    units = design["units"]
    centres = {}
    for group, members in groups.items():
        points = []
        for name in members.values():
            master, location = design["components"][name]
            if location and master in sizes:
                points.append((location[0] / units + sizes[master][0] / 2, location[1] / units + sizes[master][1] / 2))
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def farthest_row_point(design, centres):
    units = design["units"]
    farthest, where = 0.0, None
    for x, y, _orient, count, _rows, step in design["rows"]:
        left, right, middle = x / units, (x + count * step) / units, y / units + ROW_HEIGHT / 2
        samples = [left + index * ROW_SAMPLE for index in range(int((right - left) / ROW_SAMPLE) + 1)] + [right]
        offsets = [(cx, (cy - middle) ** 2) for cx, cy in centres]
        for sample in samples:
            distance = min((sample - cx) ** 2 + dy for cx, dy in offsets) ** 0.5
            if distance > farthest:
                farthest, where = distance, (sample, middle)
    return farthest, where


def check_spares(design, sizes, lef_pins, pin_net, chains, arguments):
    spares = {name: value for name, value in design["components"].items() if name.startswith("spare_")}
    if not arguments.spares:
        check("COMPONENTS" in design["sections"] and not spares,
              "no spare cells, none expected %s" % sorted(spares)[:3])
        return

    # Spare plan
    print("reading", arguments.spares)
    plan, problems = read_spare_plan(arguments.spares)
    masters = [plan["tie"]] + [master for _, master, _ in plan["gates"]] + [plan["flop"]]
    problems += ["no LEF cell %s" % master for master in masters if master and master not in lef_pins]
    if plan["tie"] in lef_pins and list(lef_pins[plan["tie"]].values()) != ["OUTPUT"]:
        problems.append("tie cell %s without exactly one output pin" % plan["tie"])
    grid = re.match(r"(\d+)x(\d+)$", arguments.spare_grid or "")
    if not grid or 0 in (int(grid.group(1)), int(grid.group(2))):
        problems.append("spare grid '%s' is not columns x rows" % arguments.spare_grid)
    problems += ["DEF has no %s section" % section for section in ("COMPONENTS", "NETS")
                 if section not in design["sections"]]
    if not design["rows"] or any(row[4] != 1 for row in design["rows"]):
        problems.append("DEF rows missing or not one row each")
    check(not problems, "spare plan: %d gate kinds, flop %s, tie %s, grid %s %s"
          % (len(plan["gates"]), plan["flop"], plan["tie"], arguments.spare_grid, problems))
    if problems:
        return
    columns, rows = int(grid.group(1)), int(grid.group(2))

    # Count the members of each group
    roles = {"tie": ("tie", plan["tie"]), "flop": ("flop", plan["flop"])}
    for kind, master, count in plan["gates"]:
        roles.update(("%s_%d" % (kind, index), (kind, master)) for index in range(count))
    groups = {(column, row): {} for column in range(columns) for row in range(rows)}
    strays = []
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        group = (int(match.group(1)), int(match.group(2))) if match else None
        if group in groups and match.group(3) in roles:
            groups[group][match.group(3)] = name
        else:
            strays.append(name)
    kinds = ["tie"] + [kind for kind, _, _ in plan["gates"]] + ["flop"]
    totals = {}
    mismatched = 0
    for kind in kinds:
        wanted = [(role, master) for role, (owner, master) in roles.items() if owner == kind]
        wrong = []
        for (column, row), members in sorted(groups.items()):
            for role, master in wanted:
                found = spares[members[role]][0] if role in members else "missing"
                if found != master:
                    wrong.append("spare_%d_%d_%s %s" % (column, row, role, found))
        totals[kind] = sum(1 for members in groups.values() for role, _ in wanted if role in members)
        mismatched += sum(1 for item in wrong if not item.endswith(" missing"))
        check(not wrong, "spare %s: %d of %s, %d in each of %d groups, %d wrong or missing %s"
              % (kind, len(groups) * len(wanted) - len(wrong), wanted[0][1], len(wanted), len(groups), len(wrong),
                 wrong[:4]))
    members = sum(len(group) for group in groups.values())
    check(not strays, "%d spare cells in %d groups, no other cell named spare_* %s"
          % (members, len(groups), strays[:3]))
    unplaced = sorted(name for name, (_, location) in spares.items() if location is None)
    check(not unplaced, "every spare cell placed %s" % unplaced[:3])

    # Free and used spares
    tie_output = next(pin for pin, direction in lef_pins[plan["tie"]].items() if direction == "OUTPUT")
    used = []
    loose = []
    free = 0
    for (column, row), group in sorted(groups.items()):
        tie_net = pin_net.get((group.get("tie"), tie_output))
        for role, name in sorted(group.items()):
            kind = roles[role][0]
            if kind == "tie":
                continue
            pins = lef_pins.get(spares[name][0], {})
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            if kind == "flop":
                data = pin_net.get((name, "D"))
                driven = data != tie_net and net_driver(design, lef_pins, data)[0] not in (None, group.get("tie"))
                inputs = ["D"]
            else:
                driven = any(len(design["nets"].get(pin_net.get((name, pin)), ())) > 1
                             for pin, direction in pins.items() if direction == "OUTPUT")
            if driven:
                used.append((kind, "spare_%d_%d" % (column, row)))
                continue
            free += 1
            if tie_net is None or any(pin_net.get((name, pin)) != tie_net for pin in inputs):
                loose.append(name)
    check(not loose, "every free spare gate with its output open and its inputs on its group's tie net, "
          "every free spare flop with D on it (%d free) %s" % (free, loose[:3]))
    by_kind = {}
    for kind, group in used:
        by_kind.setdefault(kind, []).append(group)
    listing = "; ".join("%s %d in %s" % (kind, len(places), ", ".join(places))
                        for kind, places in sorted(by_kind.items()))
    if arguments.spares_used:
        check(True, "%d used spares allowed%s" % (len(used), " (%s)" % listing if used else ""))
    else:
        check(not used, "every spare free, %d used%s" % (len(used), " (%s)" % listing if used else ""))

    # Spare flops on the clock and the scan chains
    flops = sorted(group["flop"] for group in groups.values() if "flop" in group)
    ports = {}
    domain = {}
    unclocked = []
    depths = []
    for flop in flops:
        port, problem, depth = trace_source(design, lef_pins, pin_net, pin_net.get((flop, "CLK")), ("BUF", "INV"))
        ports[flop] = port
        if port in CLOCK_PORTS:
            depths.append(depth)
        else:
            unclocked.append("%s (%s)" % (flop, problem or "from %s" % port))
    check(not unclocked, "every spare flop clocked from clk or pclk through clock buffers and inverters alone "
          "(%d of %d, %d to %d cells from the port) %s"
          % (len(flops) - len(unclocked), len(flops), min(depths, default=0), max(depths, default=0), unclocked[:3]))
    unshifted = [flop for flop in flops if trace_source(design, lef_pins, pin_net, pin_net.get((flop, "SE")),
                                                        ("BUF", "HB"))[0] != "scan_en"]
    check(not unshifted, "every spare flop's SE on scan_en (%d of %d) %s"
          % (len(flops) - len(unshifted), len(flops), unshifted[:3]))

    # Trace the clock of every chained flop
    # Clock gates are passed here, so that a gated spare flop fails the clock line above but not this one as well.
    clocks = {}
    for flop in set(flops).union(*chains):
        net = pin_net.get((flop, "CLK"))
        if net not in domain:
            domain[net] = trace_source(design, lef_pins, pin_net, net, ("BUF", "INV", "ICG"))[0]
        clocks[flop] = domain[net]
    chain_of = {flop: index for index, members in enumerate(chains) for flop in members}
    strangers = []
    for flop in flops:
        if flop not in chain_of:
            strangers.append("%s on no chain" % flop)
            continue
        others = [member for member in chains[chain_of[flop]] if clocks[member] != clocks[flop] or not clocks[flop]]
        if others:
            strangers.append("%s (%s) on chain %d with %d flops of another clock, such as %s"
                             % (flop, clocks[flop], chain_of[flop], len(others), others[0]))
    check(not strangers, "every spare flop on a scan chain of its own clock (%d of %d) %s"
          % (len(flops) - len(strangers), len(flops), strangers[:3]))
    on_pclk = sum(1 for flop in flops if ports[flop] == "pclk")
    check(on_pclk >= 1, "spare flops on pclk: %d, at least one" % on_pclk)

    # Reach from every row
    centres = group_centres(design, sizes, {group: members for group, members in groups.items() if members})
    farthest, where = farthest_row_point(design, list(centres.values())) if centres else (float("inf"), None)
    check(farthest <= SPARE_REACH, "every row point within %.1f um of a spare group centre (%d centres, farthest "
          "%.1f um at %s)" % (SPARE_REACH, len(centres), farthest, "(%.1f, %.1f)" % where if where else "none"))

    counts = ", ".join("%d %s" % (totals[kind], kind) for kind in kinds)
    print("spares: %d groups, %d cells (%s)%s, %d flops (%d on pclk), %d used, farthest row point %.1f um"
          % (len(centres), members, counts, ", %d of another master" % mismatched if mismatched else "", len(flops),
             on_pclk, len(used), farthest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that hold the settings")
    parser.add_argument("--spares", help="flow script that adds the spare groups")
    parser.add_argument("--spare-grid", help="spare groups as columns x rows, for example 8x8")
    parser.add_argument("--spares-used", action="store_true", help="allow spares that a metal change has used")
    arguments = parser.parse_args()
    if (arguments.spare_grid or arguments.spares_used) and not arguments.spares:
        parser.error("--spare-grid and --spares-used need --spares")

    print("reading", arguments.lef)
    sizes = read_lef_sizes(arguments.lef)
    lef_pins = read_lef_pins(arguments.lef)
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
    chains = []
    for chain in range(scan_chains):
        start = next((net for net, pins in placed["nets"].items() if ("PIN", "scan_in[%d]" % chain) in pins), None)
        flops, closed = follow_chain(placed, pin_net, start, "scan_out[%d]" % chain) if start else ([], False)
        check(closed and flops, "scan chain %d: %d flops from scan_in to scan_out" % (chain, len(flops)))
        stitched.update(flops)
        chains.append(flops)
    check(stitched == scan_flops, "every scan flop on a chain (%d of %d)" % (len(stitched), len(scan_flops)))

    # Spare cells
    check_spares(placed, sizes, lef_pins, pin_net, chains, arguments)

    if failures:
        print("FLOORPLAN CHECK FAILED: %d items" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
