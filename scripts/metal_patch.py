#!/usr/bin/env python3
"""Map a synthesized delta onto the free spare cells of a routed layout."""

import argparse
import collections
import glob
import gzip
import math
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
MATCH_SUPPORT = 18


def fail(message):
    print(f"metal patch: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_directions(lef_dir):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
    return outputs, inputs


def def_statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Components with places, and nets with their pins, from a DEF."""
    components = {}
    nets = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                pass
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(handle, "END COMPONENTS"):
                    words = statement.split()
                    name = unescape(words[1])
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
                    if not place:
                        fail(f"component {name} is not placed")
                    components[name] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
            elif line.startswith("NETS"):
                for statement in def_statements(handle, "END NETS"):
                    words = statement.split()
                    name = unescape(words[1])
                    head = statement.split("+")[0]
                    pins = []
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if inst == "PIN":
                            ports[unescape(pin)] = name
                        else:
                            pins.append((unescape(inst), pin))
                    nets[name] = pins
    return components, nets, ports


def read_netlist(path):
    """Ports, instances and assignments of a flat gate netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        bits = [None]
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits = range(low, high + 1)
        for name in names.split(","):
            name = name.strip()
            for bit in bits:
                ports[name if bit is None else f"{name}[{bit}]"] = direction
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, flags=re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[unescape(name)] = (master, {pin: unescape(net) for pin, net in pins.items()})
    assigns = [(unescape(left.strip()), unescape(right.strip()))
               for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text)]
    return ports, instances, assigns


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body):
                expression = "(" + function.replace("!", " ~").replace("*", " & ").replace("+", " | ") + ")"
                functions[(cell, pin)] = expression
    return functions


class Simulation:
    """Bit-parallel values of every net, with registers, macros and ports as free inputs."""

    def __init__(self, patterns, seed):
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)

    def draw(self):
        return self.random.getrandbits(self.patterns)

    def run(self, cells, functions, given):
        """cells: name -> (master, {pin: net}); given: net -> value. Returns net -> value."""
        value = dict(given)
        compiled = {}
        waiting = {}
        readers = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            outs = [pin for pin in pins if (master, pin) in functions]
            if master.startswith("TIEHI"):
                value[pins.get("H")] = self.mask
                continue
            if master.startswith("TIELO"):
                value[pins.get("L")] = 0
                continue
            if not outs:
                continue
            inputs = [pin for pin in pins if pin not in outs]
            compiled[name] = [(pins[out], compile(functions[(master, out)], name, "eval")) for out in outs]
            missing = {pins[pin] for pin in inputs if pins[pin] not in value}
            waiting[name] = missing
            for net in missing:
                readers[net].append(name)
        ready = [name for name, missing in waiting.items() if not missing]
        done = 0
        while ready:
            name = ready.pop()
            master, pins = cells[name]
            scope = {pin: value.get(net, 0) for pin, net in pins.items()}
            for net, code in compiled[name]:
                value[net] = eval(code, {}, scope) & self.mask
                for reader in readers.get(net, []):
                    waiting[reader].discard(net)
                    if not waiting[reader]:
                        ready.append(reader)
            done += 1
        return value, done, len(compiled)


def read_bindings(path):
    bindings = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) not in (4, 5):
                fail(f"{path}:{number}: expected port, scope, kind, object and an optional filter")
            bindings.append(words + [""] * (5 - len(words)))
    return bindings


def spare_list(path):
    text = open(path).read()
    table = re.search(r"set spare_gates \{(.*?)\}", text, flags=re.S)
    if not table:
        fail(f"{path} holds no spare_gates table")
    words = table.group(1).split()
    gates = {words[index + 1]: int(words[index + 2]) for index in range(0, len(words), 3)}
    flop = re.search(r"set spare_flop (\S+)", text).group(1)
    return gates, flop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="routed DEF")
    parser.add_argument("--delta", help="synthesized delta netlist")
    parser.add_argument("--bindings", help="table of the delta's ports")
    parser.add_argument("--spares", required=True, help="flow script that lists the spare types")
    parser.add_argument("--lef", help="folder of the kit's LEF files")
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance from a cell's target, um")
    parser.add_argument("--clock", default="clk", help="clock port of the new registers")
    parser.add_argument("--out", help="patch script to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files, to find existing nets for delta nets")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns for the net search")
    parser.add_argument("--types", action="store_true", help="print the spare types and stop")
    args = parser.parse_args()

    gate_types, flop_type = spare_list(args.spares)
    if args.types:
        print(" ".join(sorted(gate_types) + [flop_type]))
        return
    missing = [name for name in ("layout", "delta", "bindings", "lef", "out", "report") if not getattr(args, name)]
    if missing:
        parser.error("needs " + ", ".join(f"--{name}" for name in missing))

    # Read the layout
    print(f"metal patch: reading {args.layout}")
    outputs, inputs = read_directions(args.lef)
    input_pins = inputs
    components, nets, port_nets = read_def(args.layout)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Find the lanes and the registers by name
    register_names = {}
    for name, (master, x, y) in components.items():
        if SEQUENTIAL.match(master):
            register_names[re.sub(r"\$.*$", "", name)] = name
    lane_prefix = {}
    for name in register_names:
        match = re.match(r"^(.*\bu_lane_(\d+))\.u_regs\.", name)
        if match:
            lane_prefix[int(match.group(2))] = match.group(1)
    lanes = sorted(lane_prefix)
    print(f"metal patch: {len(components)} components, {len(nets)} nets, lanes {lanes}")

    def register(name):
        if name not in register_names:
            fail(f"no register {name} in the layout")
        return register_names[name]

    def place(inst):
        master, x, y = components[inst]
        return x, y

    # Trace a register's clock through the buffers and inverters of its tree to a port
    port_of_net = {net: port for port, net in port_nets.items()}

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_of_net:
                return port_of_net[net]
            driver = next((i for i, p in nets.get(net, []) if p in outputs[components[i][0]]), None)
            if driver is None:
                return None
            connected = [pin for pin in input_pins[components[driver][0]] if (driver, pin) in pin_net]
            if len(connected) != 1:
                return None
            net = pin_net[(driver, connected[0])]
        return None

    # Collect the free spares
    spares = collections.defaultdict(list)
    used_before = []
    for name, (master, x, y) in components.items():
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        outs = [pin for pin in outputs[master] if (name, pin) in pin_net]
        if master == flop_type:
            spares[master].append(name)
        elif outs:
            used_before.append(name)
        else:
            spares[master].append(name)
    print("metal patch: free spares " + ", ".join(f"{master} {len(names)}" for master, names in sorted(spares.items())))

    # Read the delta
    delta_ports, delta_cells, delta_assigns = read_netlist(args.delta)
    if delta_assigns:
        fail(f"the delta passes {len(delta_assigns)} nets straight through (assign {delta_assigns[0][0]}), which no spare can carry")
    for name, (master, pins) in delta_cells.items():
        if master not in gate_types:
            fail(f"delta cell {name} is a {master}, which no spare group holds")

    # Bind the delta's ports
    # Each port bit becomes an existing layout net, or a new net with a duty at its far end.
    binding_of = {}
    new_registers = {}
    for port, scope, kind, obj, extra in read_bindings(args.bindings):
        targets = []
        if scope == "lane":
            for lane in lanes:
                targets.append((f"{port}[{lane}]", f"{lane_prefix[lane]}.{obj}",
                                f"{lane_prefix[lane]}.{extra}" if extra else ""))
        elif scope == "top":
            targets.append((port, obj, extra))
        else:
            fail(f"binding of {port}: unknown scope {scope}")
        for bit, name, filter_ in targets:
            if bit not in delta_ports:
                fail(f"binding names {bit}, which the delta lacks")
            binding_of[bit] = (kind, name, filter_)
    for bit in delta_ports:
        if bit not in binding_of:
            fail(f"delta port {bit} has no binding")

    def existing_net(bit):
        kind, name, filter_ = binding_of[bit]
        if kind == "qn":
            inst = register(name)
            net = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
        elif kind == "d":
            net = pin_net.get((register(name), "D"))
        elif kind == "port":
            net = port_nets.get(name)
        else:
            return None
        if net is None:
            fail(f"{bit}: {kind} {name} has no net")
        return net

    # Fixed points for placement
    # An input net sits at its driver, a D pin at its register, and moved loads at their centre.
    # The pins in front of which a term goes count four times, so that the term stands beside its register.
    anchors = collections.defaultdict(list)
    for bit, (kind, name, filter_) in binding_of.items():
        if kind == "qn":
            anchors[bit].append(place(register(name)))
        elif kind == "d":
            anchors[bit].extend([place(register(name))] * 4)
        elif kind == "port":
            anchors[bit].append((0.0, 0.0))
        elif kind == "to_d":
            anchors[bit].extend([place(register(name))] * 4)

    # Sort the loads that move
    # A load moves if everything that it reaches up to the registers lies under the filter, and stays if nothing does.
    def reached(inst, pin):
        seen = set()
        found = set()
        frontier = [(inst, pin)]
        while frontier:
            cell, _ = frontier.pop()
            if cell in seen:
                continue
            seen.add(cell)
            master = components[cell][0]
            if SEQUENTIAL.match(master):
                found.add(cell)
                continue
            for out in outputs[master]:
                net = pin_net.get((cell, out))
                if net:
                    frontier.extend(nets[net])
        return found

    moved_loads = {}
    duties = collections.defaultdict(list)
    for bit, (kind, name, filter_) in binding_of.items():
        if kind == "to_loads":
            duties[(name, filter_)].append(bit)
    inverted_of = {}
    for bit, (kind, name, filter_) in binding_of.items():
        if kind == "to_loads_inverted":
            inverted_of[(name, filter_)] = bit

    def sort_loads(net, inverted, moves, path):
        for inst, pin in nets[net]:
            master = components[inst][0]
            if pin in outputs[master]:
                continue
            ends = {inst} if SEQUENTIAL.match(master) else reached(inst, pin)
            inside = {end for end in ends if end.startswith(path)}
            if not inside:
                continue
            if inside == ends:
                moves.append((inst, pin, inverted, net))
                continue
            if re.match(r"^(INV|BUF)", master):
                out = pin_net.get((inst, sorted(outputs[master])[0]))
                sort_loads(out, inverted ^ master.startswith("INV"), moves, path)
                continue
            fail(f"load {inst}/{pin} of {net} reaches both {sorted(inside)[0]} and {sorted(ends - inside)[0]}")

    for (name, filter_), bits in duties.items():
        source = pin_net.get((register(name), "QN"))
        moves = []
        sort_loads(source, False, moves, filter_)
        if not moves:
            fail(f"no load of {source} reaches {filter_}")
        for inverted in (False, True):
            chosen = [move for move in moves if move[2] == inverted]
            bit = inverted_of.get((name, filter_)) if inverted else bits[0]
            if chosen and bit is None:
                fail(f"loads of {source} reach {filter_} through an inverter, and no to_loads_inverted binding takes them")
            if bit is not None:
                moved_loads[bit] = (source, chosen)
                anchors[bit].extend(place(inst) for inst, pin, inv, net in chosen for _ in range(4))

    # Sweep the delta
    # A moved-load output that no load needs, and every cell that then drives nothing, are dropped.
    idle = {bit for bit, (source, chosen) in moved_loads.items() if not chosen}

    def sweep():
        while True:
            read_nets = set(bit for bit, (kind, name, filter_) in binding_of.items()
                            if delta_ports.get(bit) == "output" and bit not in idle)
            for cell, (master, pins) in delta_cells.items():
                for pin, net in pins.items():
                    if pin not in outputs[master]:
                        read_nets.add(net)
            dead = [cell for cell, (master, pins) in delta_cells.items()
                    if all(net not in read_nets for pin, net in pins.items() if pin in outputs[master])]
            if not dead:
                return
            for cell in dead:
                del delta_cells[cell]

    sweep()
    for bit in idle:
        print(f"metal patch: {bit} has no load to take, and its cells are dropped")

    # Reuse existing nets
    # A delta net whose values over random register states equal those of a layout net is taken from that net,
    # and the delta cells that then drive nothing go. The proof of the finished layout checks every such choice.
    def driver_place(net):
        for inst, pin in nets[net]:
            if pin in outputs[components[inst][0]]:
                return place(inst)
        return (0.0, 0.0)

    reused = {}
    copies = {}
    if args.liberty:
        functions = read_functions(args.liberty)
        simulation = Simulation(args.patterns, 1)
        layout_cells = collections.defaultdict(dict)
        for (inst, pin), net in pin_net.items():
            layout_cells[inst][pin] = net
        layout_cells = {inst: (components[inst][0], pins) for inst, pins in layout_cells.items()}
        driven = {net for (inst, pin), net in pin_net.items() if (components[inst][0], pin) in functions}
        given = {net: simulation.draw() for net in nets if net not in driven}
        values, evaluated, total = simulation.run(layout_cells, functions, given)
        print(f"metal patch: simulated {evaluated} of {total} layout cells over {args.patterns} patterns")
        delta_given = {}
        for bit, direction in delta_ports.items():
            if direction != "input":
                continue
            kind = binding_of[bit][0]
            delta_given[bit] = values[existing_net(bit)] if kind in ("qn", "d", "port") else simulation.draw()
        delta_values, evaluated, total = simulation.run(delta_cells, functions, delta_given)
        if evaluated != total:
            fail(f"only {evaluated} of {total} delta cells could be simulated")
        least = max(16, args.patterns // 512)
        by_value = collections.defaultdict(list)
        for net, value in values.items():
            ones = bin(value).count("1")
            if least <= ones <= args.patterns - least:
                by_value[value].append(net)
        drivers = {}
        for cell, (master, pins) in delta_cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    drivers[net] = cell

        def support_centre(net):
            points = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                points.extend(anchors.get(current, []))
                if current in drivers:
                    master, pins = delta_cells[drivers[current]]
                    frontier.extend(n for p, n in pins.items() if p not in outputs[master])
            points = [point for point in points if point != (0.0, 0.0)]
            if not points:
                return None
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        # Prove each match
        # Random states only propose a match. A net is taken only if both cones rest on the same register outputs
        # and ports, at most MATCH_SUPPORT of them, and agree on every combination of their values.
        layout_driver = {}
        for (inst, pin), net in pin_net.items():
            if (components[inst][0], pin) in functions:
                layout_driver[net] = inst

        def layout_cone(net):
            cells, support, frontier = {}, set(), [net]
            while frontier:
                current = frontier.pop()
                inst = layout_driver.get(current)
                if inst is None:
                    support.add(current)
                    continue
                if inst in cells:
                    continue
                cells[inst] = layout_cells[inst]
                if len(cells) > 400:
                    return None, None
                master, pins = layout_cells[inst]
                frontier.extend(n for p, n in pins.items() if (master, p) not in functions)
            return cells, support

        def delta_cone(net):
            cells, support, frontier = {}, set(), [net]
            while frontier:
                current = frontier.pop()
                if current in delta_ports:
                    if binding_of[current][0] not in ("qn", "d", "port"):
                        return None, None
                    support.add(current)
                    continue
                cell = drivers.get(current)
                if cell is None or cell in cells:
                    continue
                cells[cell] = delta_cells[cell]
                master, pins = delta_cells[cell]
                frontier.extend(n for p, n in pins.items() if p not in outputs[master])
            return cells, support

        def proved(delta_net, candidate):
            delta_part, delta_inputs = delta_cone(delta_net)
            layout_part, layout_inputs = layout_cone(candidate)
            if delta_part is None or layout_part is None:
                return False
            mapped = {bit: existing_net(bit) for bit in delta_inputs}
            if set(mapped.values()) != layout_inputs or len(layout_inputs) > MATCH_SUPPORT:
                return False
            exhaustive = Simulation(1 << len(layout_inputs), 0)
            patterns = {}
            for index, net in enumerate(sorted(layout_inputs)):
                period = 1 << index
                value = ((1 << period) - 1) << period
                length = 2 * period
                while length < exhaustive.patterns:
                    value |= value << length
                    length *= 2
                patterns[net] = value & exhaustive.mask
            left, *_ = exhaustive.run(layout_part, functions, dict(patterns))
            right, *_ = exhaustive.run(delta_part, functions, {bit: patterns[net] for bit, net in mapped.items()})
            return left.get(candidate) == right.get(delta_net)

        def proved_copy(bit, candidate):
            layout_part, layout_inputs = layout_cone(candidate)
            original = existing_net(bit)
            if candidate == original:
                return True
            if layout_part is None or layout_inputs != {original}:
                return False
            exhaustive = Simulation(2, 0)
            left, *_ = exhaustive.run(layout_part, functions, {original: 0b10})
            return left.get(candidate) == 0b10

        for bit, direction in delta_ports.items():
            if direction == "input" and binding_of[bit][0] in ("qn", "port"):
                copies[bit] = [net for net in by_value.get(values[existing_net(bit)], []) if proved_copy(bit, net)]
        rejected = 0
        for net, cell in drivers.items():
            if net in delta_ports:
                continue
            candidates = by_value.get(delta_values.get(net))
            if not candidates:
                continue
            centre = support_centre(net) or (0.0, 0.0)
            for candidate in sorted(candidates, key=lambda c: (math.dist(driver_place(c), centre), c)):
                if proved(net, candidate):
                    reused[net] = candidate
                    break
                rejected += 1
        print(f"metal patch: {rejected} proposed matches failed their proof and were dropped")

        # Take an inverted copy from behind a layout inverter
        # The proof above needs both cones on the same registers, so it never finds the input of the inverter that
        # drives a late net, such as the last inverter of a read multiplexer. A delta inverter of such a net takes
        # that input instead, by the two inverters' functions alone.
        for net, cell in drivers.items():
            if net in reused or net in delta_ports:
                continue
            master, pins = delta_cells[cell]
            inputs = [pin for pin in pins if pin not in outputs[master]]
            if len(inputs) != 1 or functions.get((master, "Y")) != "( ~" + inputs[0] + ")":
                continue
            source = pins[inputs[0]]
            if source not in delta_ports or binding_of[source][0] not in ("qn", "d", "port"):
                continue
            inverter = layout_driver.get(existing_net(source))
            if inverter is None:
                continue
            layout_master, layout_pins = layout_cells[inverter]
            layout_inputs = [pin for pin in layout_pins if (layout_master, pin) not in functions]
            if len(layout_inputs) != 1 or \
                    functions.get((layout_master, "Y")) != "( ~" + layout_inputs[0] + ")":
                continue
            reused[net] = layout_pins[layout_inputs[0]]
            print(f"metal patch: delta net {net} is the input of the layout inverter {inverter}")
        for cell, (master, pins) in delta_cells.items():
            for pin, net in list(pins.items()):
                if pin not in outputs[master] and net in reused:
                    pins[pin] = f"existing {reused[net]}"
        for net, existing in reused.items():
            print(f"metal patch: delta net {net} is the existing net {existing}")
            anchors[f"existing {existing}"].append(driver_place(existing))
        sweep()
        print(f"metal patch: {len(reused)} delta nets taken from the layout, {len(delta_cells)} delta cells left")

    # Net of every delta net
    # Inputs are existing nets, and every other delta net becomes a new one.
    layout_net = {}
    for bit, direction in delta_ports.items():
        if direction == "input" and binding_of[bit][0] in ("qn", "d", "port"):
            layout_net[bit] = existing_net(bit)
    new_nets = []
    for name, (master, pins) in delta_cells.items():
        for pin, net in pins.items():
            if net.startswith("existing "):
                layout_net[net] = net.split(" ", 1)[1]
            elif net not in layout_net and not (net in delta_ports and delta_ports[net] == "input"):
                layout_net[net] = f"metal_eco_{len(new_nets)}"
                new_nets.append(net)

    # Place the delta cells
    # Each cell, and each new register, goes to the mean of its neighbours, from the fixed points inwards, for a
    # few rounds. Then each new register takes the free spare flop nearest its place, and the cells settle again.
    for bit, (kind, name, filter_) in binding_of.items():
        if kind in ("new_qn", "new_d"):
            new_registers.setdefault(name, {})[kind] = bit
    for name, ports in new_registers.items():
        if set(ports) != {"new_qn", "new_d"}:
            fail(f"new register {name} needs both new_qn and new_d bindings")
    cell_nets = {cell: set(pins.values()) for cell, (master, pins) in delta_cells.items()}
    for name, ports in new_registers.items():
        cell_nets[f"register {name}"] = {ports["new_qn"], ports["new_d"]}
    all_anchors = [point for points in anchors.values() for point in points if point != (0.0, 0.0)]
    middle = (sum(p[0] for p in all_anchors) / len(all_anchors), sum(p[1] for p in all_anchors) / len(all_anchors))
    position = {cell: middle for cell in cell_nets}

    def settle():
        net_cells = collections.defaultdict(set)
        for cell, touched in cell_nets.items():
            for net in touched:
                net_cells[net].add(cell)
        for _ in range(60):
            for cell, touched in cell_nets.items():
                points = []
                for net in touched:
                    points.extend(point for point in anchors.get(net, []) if point != (0.0, 0.0))
                    points.extend(position[other] for other in net_cells[net] if other != cell)
                if points:
                    position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    settle()
    flop_of = {}
    for name, ports in sorted(new_registers.items()):
        centre = position.pop(f"register {name}")
        del cell_nets[f"register {name}"]
        # A new register takes only a spare flop on its own clock: the APB group's flop is on pclk.
        free = [flop for flop in spares[flop_type] if flop not in flop_of.values()
                and clock_root(flop) == args.clock]
        if not free:
            fail(f"no free spare flop on {args.clock} for {name}")
        flop = min(free, key=lambda f: math.dist(place(f), centre))
        distance = math.dist(place(flop), centre)
        if distance > args.reach:
            fail(f"the nearest free spare flop for {name} is {distance:.1f} um from its place, beyond {args.reach} um")
        flop_of[name] = flop
        qn = pin_net.get((flop, "QN"))
        if qn is None:
            fail(f"spare flop {flop} has no net at QN")
        layout_net[ports["new_qn"]] = qn
        anchors[ports["new_qn"]].append(place(flop))
        anchors[ports["new_d"]].append(place(flop))
    settle()

    # Read each register output from its nearest copy
    # Buffer trees of the layout carry copies of many register outputs. A delta cell takes the copy whose driver is
    # nearest to the cells that read it, so that no register's own output takes a long new wire.
    for bit, candidates in sorted(copies.items()):
        readers = [position[cell] for cell, touched in cell_nets.items() if bit in touched]
        if not readers or len(candidates) < 2:
            continue
        centre = (sum(p[0] for p in readers) / len(readers), sum(p[1] for p in readers) / len(readers))
        best = min(candidates, key=lambda net: (math.dist(driver_place(net), centre), net))
        if best != layout_net[bit]:
            print(f"metal patch: {bit} is read from {best}, a copy of {layout_net[bit]}")
            layout_net[bit] = best

    # Count the types against the free spares within reach
    needed = collections.Counter(master for master, pins in delta_cells.values())
    short = []
    for master, count in sorted(needed.items()):
        within = {spare for cell, (m, pins) in delta_cells.items() if m == master
                  for spare in spares[master] if math.dist(place(spare), position[cell]) <= args.reach}
        print(f"metal patch: {master}: {count} needed, {len(spares[master])} free, {len(within)} within reach")
        if len(within) < count:
            short.append(master)
    if short:
        fail("too few free spares within reach: " + ", ".join(short))

    # Assign the spares
    # Cells are taken in turn, first those with the most neighbours already fixed (the pins in front of which a term
    # goes weigh most), and each takes the free spare of its type that is nearest, summed over its nets, to the fixed
    # pins of each net. Connected cells so share groups, and the terms at late pins take the spares beside them.
    assignment = {}
    taken = set()
    net_cells = collections.defaultdict(set)
    for cell, touched in cell_nets.items():
        for net in touched:
            net_cells[net].add(cell)

    def fixed_points(net):
        points = [point for point in anchors.get(net, []) if point != (0.0, 0.0)]
        points.extend(place(assignment[other]) for other in net_cells[net] if other in assignment)
        return points

    # Nets at the pins in front of which a term goes count four times, and so do the D nets of the new registers,
    # so that the last term of a path into a new register takes a spare beside its flop. A D net that a term only
    # reads, with no new term in front of its register, counts once.
    fronted = {name for kind, name, filter_ in binding_of.values() if kind == "to_d"}
    weight = {bit: 4 for bit, (kind, name, filter_) in binding_of.items()
              if kind in ("to_d", "to_loads", "to_loads_inverted") or (kind == "d" and name in fronted)}
    for ports in new_registers.values():
        weight[ports["new_d"]] = 4

    def cost(cell, spare):
        total = 0.0
        for net in cell_nets[cell]:
            points = fixed_points(net)
            if points:
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                total += weight.get(net, 1) * math.dist(place(spare), centre)
        return total

    while len(assignment) < len(delta_cells):
        waiting = [cell for cell in delta_cells if cell not in assignment]
        cell = max(waiting, key=lambda c: (sum(weight.get(net, 1) for net in cell_nets[c] if fixed_points(net)), c))
        master = delta_cells[cell][0]
        free = [spare for spare in spares[master] if spare not in taken
                and math.dist(place(spare), position[cell]) <= args.reach]
        if not free:
            fail(f"{master}: no free spare within {args.reach} um of the place of delta cell {cell} "
                 f"({position[cell][0]:.1f}, {position[cell][1]:.1f})")
        spare = min(free, key=lambda s: (cost(cell, s), math.dist(place(s), position[cell]), s))
        assignment[cell] = spare
        taken.add(spare)

    # Write the patch
    lines = ["# Metal revision patch, written by scripts/metal_patch.py", "",
             "set block [ord::get_db_block]", "set metal_touched {}", "",
             "# Move a pin to a net",
             "# The spares and their tie nets are kept from repair, so the flags are cleared for the move and set again.",
             "proc move_pin {inst_name pin net_name} {",
             "  set block [ord::get_db_block]",
             "  set inst [$block findInst $inst_name]",
             "  set net [$block findNet $net_name]",
             "  if {$inst eq \"NULL\" || $net eq \"NULL\"} {",
             "    error \"metal: no cell $inst_name or no net $net_name\"",
             "  }",
             "  set iterm [$inst findITerm $pin]",
             "  set old [$iterm getNet]",
             "  set kept [$inst isDoNotTouch]",
             "  $inst setDoNotTouch 0",
             "  foreach held [list $old $net] {",
             "    if {$held ne \"NULL\"} {",
             "      dict set ::metal_net_flags [$held getName] [$held isDoNotTouch]",
             "      $held setDoNotTouch 0",
             "    }",
             "  }",
             "  $iterm disconnect",
             "  $iterm connect $net",
             "  foreach held [list $old $net] {",
             "    if {$held ne \"NULL\"} {",
             "      $held setDoNotTouch [dict get $::metal_net_flags [$held getName]]",
             "    }",
             "  }",
             "  $inst setDoNotTouch $kept",
             "}",
             "set metal_net_flags {}",
             ""]

    def tcl_net(net):
        return f"[$block findNet {{{net}}}]"

    lines.append("# Create the new nets")
    for net in new_nets:
        lines.append(f"odb::dbNet_create $block {layout_net[net]}")
    lines.append("")
    lines.append("# Take the spares into use")
    for cell, spare in sorted(assignment.items(), key=lambda item: item[1]):
        master, pins = delta_cells[cell]
        for pin, net in sorted(pins.items()):
            target = layout_net[net]
            lines.append(f"move_pin {{{spare}}} {pin} {{{target}}}")
            lines.append(f"lappend metal_touched {{{target}}}")
        old = [pin_net[(spare, pin)] for pin in pins if (spare, pin) in pin_net]
        for net in sorted(set(old)):
            lines.append(f"lappend metal_touched {{{net}}}")
    lines.append("")
    lines.append("# Feed the new registers")
    for name, flop in sorted(flop_of.items()):
        bit = new_registers[name]["new_d"]
        old = pin_net.get((flop, "D"))
        lines.append(f"move_pin {{{flop}}} D {{{layout_net[bit]}}}")
        lines.append(f"lappend metal_touched {{{old}}} {{{layout_net[bit]}}} {{{layout_net[new_registers[name]['new_qn']]}}}")
    lines.append("")
    lines.append("# Move the changed D pins and loads")
    for bit, (kind, name, filter_) in sorted(binding_of.items()):
        if kind == "to_d":
            inst = register(name)
            old = pin_net[(inst, "D")]
            lines.append(f"move_pin {{{inst}}} D {{{layout_net[bit]}}}")
            lines.append(f"lappend metal_touched {{{old}}} {{{layout_net[bit]}}}")
        elif kind in ("to_loads", "to_loads_inverted") and moved_loads[bit][1]:
            source, moves = moved_loads[bit]
            for inst, pin, inverted, net in moves:
                lines.append(f"move_pin {{{inst}}} {pin} {{{layout_net[bit]}}}")
                lines.append(f"lappend metal_touched {{{net}}}")
            lines.append(f"lappend metal_touched {{{layout_net[bit]}}}")
    lines.append("")
    used = sorted(set(assignment.values()) | set(flop_of.values()))
    lines.append("# Spares taken into use")
    lines.append("set metal_spares {" + " ".join(used) + "}")
    lines.append("set metal_touched [lsort -unique $metal_touched]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Name the new registers
    # The proof of the patched layout pairs registers by name, so it reads the spare flops under these names.
    with open(os.path.splitext(args.out)[0] + ".registers", "w") as handle:
        for name, flop in sorted(flop_of.items()):
            handle.write(f"{flop} {name}\n")

    # Report
    report = ["Metal revision patch", "", f"delta cells {len(delta_cells)}, new nets {len(new_nets)}, "
              f"new registers {len(flop_of)}, reach {args.reach} um", ""]
    report.append("Spares used by type")
    for master, count in sorted(needed.items()):
        report.append(f"  {master:24s} {count:4d} of {len(spares[master])} free")
    report.append(f"  {flop_type:24s} {len(flop_of):4d} of {len(spares[flop_type])} free")
    report.append("")
    report.append("New registers")
    for name, flop in sorted(flop_of.items()):
        x, y = place(flop)
        report.append(f"  {name:48s} {flop:24s} ({x:.1f}, {y:.1f})")
    report.append("")
    report.append("Delta cells")
    farthest = 0.0
    for cell, spare in sorted(assignment.items(), key=lambda item: item[1]):
        x, y = place(spare)
        distance = math.dist((x, y), position[cell])
        farthest = max(farthest, distance)
        report.append(f"  {spare:24s} {delta_cells[cell][0]:24s} ({x:.1f}, {y:.1f}) {distance:5.1f} um from its target")
    report.append("")
    report.append("Moved loads")
    for bit, (source, moves) in sorted(moved_loads.items()):
        report.append(f"  {bit}: {len(moves)} loads of {source} to {layout_net[bit]}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"metal patch: {len(delta_cells)} spare gates and {len(flop_of)} spare flops taken, "
          f"{len(new_nets)} new nets, farthest {farthest:.1f} um from its target; wrote {args.out}")


if __name__ == "__main__":
    main()
