#!/usr/bin/env python3
"""Floorplan picture from a DEF"""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("checker", "checker", 0x4477aa),
    ("generator", "generator", 0x228833),
    ("ring", "event ring", 0xaa3377),
    ("control", "calendars, lane registers and APB", 0xddaa33),
    ("clock", "clock tree buffers", 0xee3333),
    ("repair", "hold and repair buffers", 0x9a9a9a),
]

MACRO_ROLES = [
    (r"u_chk\.u_rate\.", "checker rate"),
    (r"u_chk\.u_state\.", "checker state"),
    (r"u_chk\.u_counter\.", "error counters"),
    (r"u_chk\.u_ring\.", "event ring"),
    (r"u_gen\.u_rate\.", "generator rate"),
    (r"u_gen\.u_state\.", "generator state"),
]

BUS_WIDTHS = {"gen_data": 128, "chk_data": 128, "gen_channel": 7, "chk_channel": 7,
              "gen_cm": 16, "chk_cm": 16}

PIN_GROUPS = [
    ("generator", 0x228833, ("gen_", "mux_hold")),
    ("checker", 0x4477aa, ("chk_",)),
    ("clock", 0xee3333, ("clk",)),
    ("apb", 0xddaa33, ("apb_", "pclk", "presetn", "frame_pulse", "rst_n")),
    ("scan", 0x666666, ("scan_", "test_mode")),
]

SIDES = {"W": db.Vector(-1, 0), "E": db.Vector(1, 0), "S": db.Vector(0, -1), "N": db.Vector(0, 1)}
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}

LANE_PATTERN = re.compile(r"(?:^|[./])u_lane_(\d+)[./](.*)$")
CONNECTION_PATTERN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SKIPPED_PINS = {"CLK", "SI", "SE"}
MAX_FANOUT = 40

SPARE_PATTERN = re.compile(r"^spare_(\d+)_(\d+)_")
SPARE_MARKS = [("clk", "spare group, clk flop", 0x111111), ("pclk", "spare group, pclk flop", 0x00c8ff)]
SPARE_TIE = re.compile(r"^spare_\d+_\d+_low$")
SPARE_TAKEN = ("taken", "spare group with cells in use", 0xff2020)
SPARE_MARK_SIZE = 3.4


def read_lefs(lef_dir):
    sizes = {}
    pin_edges = {}
    site = (0.054, 0.27)
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = None
        block = False
        pin = None
        pin_places = []
        width = height = 0.0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) > 1:
                    macro = None
                elif words[0] == "MACRO":
                    macro, block, pin_places = words[1], False, []
                elif macro is None:
                    if words[0] == "SIZE":
                        site = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                    sizes[macro] = (width, height)
                elif words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and block and pin:
                    pin_places.append(((float(words[1]) + float(words[3])) / 2,
                                       (float(words[2]) + float(words[4])) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if block and pin_places:
                        # Take the side nearest to the mean signal pin, since these macros have one pin edge
                        mean_x = sum(place[0] for place in pin_places) / len(pin_places) / width - 0.5
                        mean_y = sum(place[1] for place in pin_places) / len(pin_places) / height - 0.5
                        if abs(mean_x) >= abs(mean_y):
                            pin_edges[macro] = "E" if mean_x > 0 else "W"
                        else:
                            pin_edges[macro] = "N" if mean_y > 0 else "S"
                    macro = None
    return sizes, pin_edges, site


def statements(handle):
    text = []
    for line in handle:
        if not text and line.lstrip().startswith("END"):
            yield line
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []


def read_def(path):
    design = {"name": "", "dbu": 1000, "die": None, "rows": [], "components": [], "pins": []}
    nets = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                design["die"] = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif keyword == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif keyword == "COMPONENTS":
                print("picture: reading components")
                design["components"] = read_section(handle, keyword)
            elif keyword == "PINS":
                print("picture: reading pins")
                design["pins"] = read_section(handle, keyword)
            elif keyword == "NETS":
                print("picture: reading nets")
                nets = read_nets(handle)
    return design, nets


def read_section(handle, keyword):
    items = []
    for statement in statements(handle):
        words = statement.split()
        if words[0] == "END":
            break
        if "PLACED" in words:
            place = words.index("PLACED")
        elif "FIXED" in words:
            place = words.index("FIXED")
        else:
            continue
        x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
        if keyword == "COMPONENTS":
            items.append((words[1], words[2], x, y, orient))
        else:
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if use not in ("POWER", "GROUND"):
                items.append((words[1], x, y))
    return items


def read_nets(handle):
    nets = []
    members = None
    for line in handle:
        stripped = line.lstrip()
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            members = []
            nets.append(members)
            line = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
        if members is None:
            continue
        cut = line.find("+")
        end = line.find(";")
        stop = min(position for position in (cut, end, len(line)) if position >= 0)
        for component, pin in CONNECTION_PATTERN.findall(line[:stop]):
            if component != "PIN" and pin not in SKIPPED_PINS:
                members.append(component)
        if stop < len(line):
            members = None
    return nets


def spare_clocks(path, masters):
    # Follow each spare flop's clock net back through clock buffers, inverters and gates to its port
    ports = {}
    drivers = {}
    inputs = {}
    flops = {}
    taken = set()
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if net is None and stripped.startswith("NETS"):
                net = ""
                continue
            if net is None:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                net = stripped.split()[1]
            elif not net:
                continue
            cut = min(position for position in (line.find("+"), line.find(";"), len(line)) if position >= 0)
            for component, pin in CONNECTION_PATTERN.findall(line[:cut]):
                master = masters.get(component, "")
                if component == "PIN":
                    ports[net] = pin
                elif pin in ("Y", "GCLK") and master.startswith(("BUF", "INV", "ICG")):
                    drivers[net] = component
                elif (pin, master[:3]) in (("A", "BUF"), ("A", "INV"), ("CLK", "ICG")):
                    inputs[component] = net
                elif pin == "CLK" and SPARE_PATTERN.match(component):
                    flops[component] = net
                # A spare gate is in use when its output is on a net, and a spare flop, whose output is on its
                # scan chain anyway, when its D pin is off its group's tie net
                if SPARE_PATTERN.match(component):
                    if pin == "Y" and not master.startswith(("TIE", "SDF")):
                        taken.add(component)
                    elif pin == "D" and master.startswith("SDF") and not SPARE_TIE.match(net):
                        taken.add(component)
            if cut < len(line):
                net = ""
    clocks = {}
    for flop, net in flops.items():
        for _ in range(100):
            if net in ports or net not in drivers:
                break
            net = inputs.get(drivers[net])
        clocks[flop] = ports.get(net)
    return clocks, taken


def seed_unit(name):
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock", True
    for prefix in ("hold", "rebuffer", "load_slew", "port_buffer", "split", "wire", "max_length"):
        if name.startswith(prefix):
            return None, True
    match = LANE_PATTERN.search(name)
    if match:
        rest = match.group(2).replace("/", ".")
        if rest.startswith("u_chk.u_ring"):
            return "ring", False
        if rest.startswith("u_gen.u_calendar") or rest.startswith("u_regs"):
            return "control", False
        if rest.startswith("u_chk"):
            return "checker", False
        if rest.startswith("u_gen"):
            return "generator", False
        return "control", False
    if name.startswith("_") or name.startswith("remap"):
        return None, False
    return "control", False


def tile_of(box, pitch=5.0):
    return int(box[0] // pitch), int(box[1] // pitch)


def classify(cells, nets):
    # Seed units from instance names
    units = {}
    repair = set()
    for name in cells:
        unit, is_repair = seed_unit(name)
        if unit == "clock":
            units[name] = unit
            continue
        if is_repair:
            repair.add(name)
        if unit:
            units[name] = unit
    print("picture: %d of %d cells named by unit" % (len(units), len(cells)))

    # Build neighbours over small signal nets
    neighbours = collections.defaultdict(list)
    for members in nets:
        members = [member for member in members if member in cells]
        if len(members) < 2 or len(members) > MAX_FANOUT:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # Spread units outwards from the named cells
    rounds = 0
    while True:
        found = {}
        for name in cells:
            if name in units:
                continue
            votes = collections.Counter(units[other] for other in neighbours.get(name, ())
                                        if other in units and units[other] != "clock")
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        rounds += 1
    missing = [name for name in cells if name not in units]
    print("picture: units spread in %d rounds, %d cells left to their neighbourhood" % (rounds, len(missing)))

    # Give the rest the commonest unit of their own tile
    tiles = collections.defaultdict(collections.Counter)
    for name, unit in units.items():
        if unit != "clock":
            tiles[tile_of(cells[name])][unit] += 1
    for name in missing:
        votes = tiles.get(tile_of(cells[name]))
        units[name] = votes.most_common(1)[0][0] if votes else "control"
    return units, repair


def macro_label(name):
    match = LANE_PATTERN.search(name)
    lane = match.group(1) if match else "?"
    role = "macro"
    for pattern, text in MACRO_ROLES:
        if re.search(pattern, name.replace("/", ".")):
            role = text
            break
    return lane, role


def pin_group(name):
    base = name.split("[")[0]
    for group, _colour, prefixes in PIN_GROUPS:
        if base == "clk" and group != "clock":
            continue
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            lane = None
            if group in ("generator", "checker"):
                index = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
                lane = index // BUS_WIDTHS.get(base, 1)
            return group, lane
    return "other", None


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.text = db.TextGenerator.default_generator()

    def layer(self, name, colour, width=1, frame=None, dashed=False):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((len(self.styles) + 1, colour, width, colour if frame is None else frame, dashed))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def frame(self, layer, left, bottom, right, top, width):
        outer = db.Region(db.DBox(left, bottom, right, top).to_itype(self.layout.dbu))
        inner = db.Region(db.DBox(left + width, bottom + width, right - width, top - width).to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(outer - inner)

    def write(self, layer, text, x, y, size, align="left", valign="bottom", rotate=False):
        # Draw text as polygons so that it scales with the picture
        region = self.text.text(text, self.layout.dbu, size / 0.7)
        box = region.bbox()
        shift_x = {"left": 0, "center": box.width() // 2, "right": box.width()}[align]
        shift_y = {"bottom": 0, "center": size / self.layout.dbu / 2, "top": size / self.layout.dbu}[valign]
        region.move(-shift_x, -int(shift_y))
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)
        return box.width() * self.layout.dbu

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for number, colour, width_px, frame, dashed in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@%d" % (number, index + 1)
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = 1 if dashed else 0
            node.width = width_px
            if dashed:
                node.line_style = 2
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--close-gap", type=float, default=0.6, help="gap in um closed between cells of one unit")
    parser.add_argument("--mark-spares", action="store_true", help="mark each spare group by the clock of its flop")
    args = parser.parse_args()

    sizes, pin_edges, site = read_lefs(args.lef_dir)
    print("picture: %d cell and macro sizes from %s" % (len(sizes), args.lef_dir))
    design, nets = read_def(args.def_file)
    scale = 1.0 / design["dbu"]

    # Sort the components
    macros = []
    cells = {}
    unknown = set()
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x * scale, y * scale, x * scale + width, y * scale + height)
        if master in pin_edges:
            macros.append((name, master, orient, box))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")) and not name.startswith("PHY_"):
            cells[name] = box
    if unknown:
        print("picture: no LEF size for %s, left out" % " ".join(sorted(unknown)))
    print("picture: %d macros, %d standard cells (fill and taps left out)" % (len(macros), len(cells)))
    units, repair = classify(cells, nets)

    # Outlines
    die = [value * scale for value in design["die"]]
    rows = design["rows"]
    core = (min(row[0] for row in rows) * scale, min(row[1] for row in rows) * scale,
            max(row[0] + row[2] * row[3] for row in rows) * scale,
            max(row[1] for row in rows) * scale + site[1])

    canvas = Canvas()
    unit_layers = {unit: canvas.layer(unit, colour) for unit, _label, colour in UNITS}
    macro_layer = canvas.layer("macro", 0xf2f2f2, frame=0x333333, width=1)
    pin_edge_layer = canvas.layer("macro_pins", 0x333333)
    core_layer = canvas.layer("core", 0x555555, dashed=True)
    die_layer = canvas.layer("die", 0x222222)
    pin_layers = {group: canvas.layer("pins_" + group, colour) for group, colour, _prefixes in PIN_GROUPS}
    text_layer = canvas.layer("text", 0x222222)
    label_layer = canvas.layer("label", 0x111111)
    if args.mark_spares:
        spare_layers = {clock: canvas.layer("spare_" + clock, colour, width=2, frame=0xffffff)
                        for clock, _label, colour in SPARE_MARKS}
        spare_layers["taken"] = canvas.layer("spare_taken", 0xffffff, width=3, frame=SPARE_TAKEN[2])

    # Standard cells by unit
    counts = collections.Counter()
    areas = collections.Counter()
    regions = collections.defaultdict(db.Region)
    for name, box in cells.items():
        unit = "repair" if name in repair else units[name]
        regions[unit].insert(db.DBox(*box).to_itype(canvas.layout.dbu))
        counts[unit] += 1
        areas[unit] += (box[2] - box[0]) * (box[3] - box[1])
    for unit, label, _colour in UNITS:
        print("picture: %-24s %6d cells %9.1f um2" % (label, counts[unit], areas[unit]))

    # Close gaps below a cell width so that each unit reads as an area and the PNG stays small
    for unit, region in regions.items():
        if unit != "clock":
            grow_x = int(args.close_gap / 2 / canvas.layout.dbu)
            grow_y = int(site[1] / 2 / canvas.layout.dbu)
            region = region.sized(grow_x, grow_y, 2).sized(-grow_x, -grow_y, 2)
        canvas.top.shapes(unit_layers[unit]).insert(region)

    # Macros with their pin edges and labels
    lane_count = len({macro_label(name)[0] for name, _master, _orient, _box in macros})
    bar = 0.9
    label_size = 1.9
    for name, master, orient, box in macros:
        left, bottom, right, top = box
        canvas.box(macro_layer, *box)
        side = ORIENTATIONS[orient] * SIDES[pin_edges[master]]
        bars = {(-1, 0): (left, bottom, left + bar, top), (1, 0): (right - bar, bottom, right, top),
                (0, -1): (left, bottom, right, bottom + bar), (0, 1): (left, top - bar, right, top)}
        canvas.box(pin_edge_layer, *bars[(side.x, side.y)])
        middle_x = (left + right - side.x * bar) / 2
        middle_y = (bottom + top - side.y * bar) / 2
        lane, role = macro_label(name)
        if right - left > 12 or right - left > top - bottom:
            lines = ["lane %s" % lane] + role.split()
            for number, line in enumerate(lines):
                offset = ((len(lines) - 1) / 2 - number) * 1.5 * label_size
                canvas.write(label_layer, line, middle_x, middle_y + offset, label_size, "center", "center")
        else:
            # Narrow macros take their label upright, read from the south
            canvas.write(label_layer, "lane %s %s" % (lane, role), middle_x + label_size * 0.55, middle_y,
                         label_size, "center", "center", rotate=True)

    # Spare groups at the centre of their cells
    if args.mark_spares:
        masters = {name: master for name, master, _x, _y, _orient in design["components"]}
        # A spare whose output is on a net is in use; a group with such a cell is marked as taken
        clocks, taken = spare_clocks(args.def_file, masters)
        taken_groups = {SPARE_PATTERN.match(name).groups() for name in taken}
        groups = collections.defaultdict(list)
        for name, box in cells.items():
            match = SPARE_PATTERN.match(name)
            if match:
                groups[match.groups()].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        marks = collections.Counter()
        for group, points in sorted(groups.items()):
            clock = clocks.get("spare_%s_%s_flop" % group)
            if clock not in spare_layers:
                print("picture: spare group spare_%s_%s has flop clock %s, marked as clk" % (group + (clock,)))
                clock = "clk"
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            half = SPARE_MARK_SIZE / 2
            marks[clock] += 1
            if group in taken_groups:
                clock = "taken"
                marks[clock] += 1
            canvas.box(spare_layers[clock], x - half, y - half, x + half, y + half)
        print("picture: %d spare groups, %d with a clk flop, %d with a pclk flop, %d with cells in use (%d cells)"
              % (len(groups), marks["clk"], marks["pclk"], marks["taken"], len(taken)))

    # Die and core outlines
    canvas.frame(die_layer, die[0], die[1], die[2], die[3], 0.45)
    canvas.box(core_layer, *core)

    # Pins on their edges, grouped by interface and lane
    clusters = collections.defaultdict(list)
    tick = 2.2
    for name, x, y in design["pins"]:
        group, lane = pin_group(name)
        if group == "other":
            continue
        x, y = x * scale, y * scale
        half = 0.25
        if y <= die[1] + 1:
            edge = "S"
            canvas.box(pin_layers[group], x - half, die[1] - tick, x + half, die[1])
        elif y >= die[3] - 1:
            edge = "N"
            canvas.box(pin_layers[group], x - half, die[3], x + half, die[3] + tick)
        elif x <= die[0] + 1:
            edge = "W"
            canvas.box(pin_layers[group], die[0] - tick, y - half, die[0], y + half)
        else:
            edge = "E"
            canvas.box(pin_layers[group], die[2], y - half, die[2] + tick, y + half)
        clusters[(edge, group, lane)].append(x if edge in "NS" else y)

    print("picture: %d signal pins in %d groups" % (sum(len(places) for places in clusters.values()), len(clusters)))

    size = 2.2
    gap = tick + 1.2
    label_bottom = die[1] - gap - size
    south_left = die[2]
    side_widths = {"W": 0.0, "E": 0.0}
    for (edge, group, lane), places in sorted(clusters.items(), key=lambda item: str(item[0])):
        middle = (min(places) + max(places)) / 2
        if group == "generator":
            lines = ["lane %d" % lane, "generator out"]
        elif group == "checker":
            lines = ["lane %d" % lane, "checker in"]
        elif group == "apb":
            lines = ["APB, frame pulse, resets"]
        elif group == "clock":
            lines = ["clk"]
        else:
            lines = ["scan"]
        for number, line in enumerate(lines):
            step = number * 1.45 * size
            if edge == "S":
                width = canvas.write(text_layer, line, middle, die[1] - gap - step, size, "center", "top")
                south_left = min(south_left, middle - width / 2)
                label_bottom = min(label_bottom, die[1] - gap - step - size)
            elif edge == "N":
                canvas.write(text_layer, line, middle, die[3] + gap + (len(lines) - 1 - number) * 1.45 * size,
                             size, "center", "bottom")
            elif edge == "W":
                offset = (len(lines) - 1) * 1.45 * size / 2
                width = canvas.write(text_layer, line, die[0] - gap, middle + offset - step, size, "right", "center")
                side_widths["W"] = max(side_widths["W"], width)
            else:
                width = canvas.write(text_layer, line, die[2] + gap, middle, size, "left", "center")
                side_widths["E"] = max(side_widths["E"], width)

    # Title
    title = "%s final layout, die %.3f x %.3f um, %d lanes, %d SRAM macros" % (
        design["name"], die[2] - die[0], die[3] - die[1], lane_count, len(macros))
    canvas.write(text_layer, title, die[0], die[3] + gap + 4.5, 2.6, "left", "bottom")

    # Legend under the checker zone
    entries = [([unit_layers[unit]], label) for unit, label, _colour in UNITS]
    entries.append(([macro_layer, pin_edge_layer], "SRAM macro, bar on pin edge"))
    entries.append(([core_layer], "core outline"))
    if args.mark_spares:
        entries += [([spare_layers[clock]], "%s (%d)" % (label, marks[clock])) for clock, label, _colour in SPARE_MARKS]
        if marks["taken"]:
            entries.append(([spare_layers["taken"]], "%s (%d)" % (SPARE_TAKEN[1], marks["taken"])))
    text_size = 2.0
    swatch = (3.6, 2.6)
    row_height = 4.2

    # Take as many columns as fit left of the south pin labels
    for columns in (4, 3, 2, 1):
        widths = [0.0] * columns
        for number, (_layers, label) in enumerate(entries):
            width = len(label) * 0.6 * text_size / 0.7
            widths[number % columns] = max(widths[number % columns], swatch[0] + 1.4 + width + 4.0)
        if sum(widths) - 4.0 < south_left - die[0] - 2.0:
            break
    legend_top = die[1] - gap - 1.0
    for number, (layers, label) in enumerate(entries):
        column, row = number % columns, number // columns
        left = die[0] + sum(widths[:column])
        top = legend_top - row * row_height
        for layer in layers:
            if layer == pin_edge_layer:
                canvas.box(layer, left, top - swatch[1], left + 0.7, top)
            else:
                canvas.box(layer, left, top - swatch[1], left + swatch[0], top)
        canvas.write(text_layer, label, left + swatch[0] + 1.4, top - swatch[1] / 2, text_size, "left", "center")
    rows = (len(entries) + columns - 1) // columns

    margin_left = gap + side_widths["W"] + 1.5
    margin_right = gap + side_widths["E"] + 3.0
    margin_bottom = max(die[1] - label_bottom, die[1] - legend_top + (rows - 1) * row_height + swatch[1]) + 1.5
    margin_top = gap + 10.0
    window = db.DBox(die[0] - margin_left, die[1] - margin_bottom, die[2] + margin_right, die[3] + margin_top)
    height = int(round(args.width * window.height() / window.width()))
    canvas.save(args.out, window, args.width, height)
    print("picture: wrote %s (%d x %d, %d bytes)" % (args.out, args.width, height, os.path.getsize(args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
