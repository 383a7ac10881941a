#!/usr/bin/env python3
"""Functional patch between two synthesized netlists"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
BUFFERS = ("BUF", "HB")
CLOCK_PINS = {"CLK", "rclk", "wclk", "clk"}
SUFFIX = re.compile(r"x(\d+p\d+|\d+|p\d+)f?_ASAP7_75t_(R|L|SL)$")


def read_lef(paths):
    """Pin directions and bus widths of every master, {master: {pin: (direction, width)}}"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                bus = re.match(r"(\w+)\[(\d+)\]$", pin)
                name = bus.group(1) if bus else pin
                width = int(bus.group(2)) + 1 if bus else 1
                _, known = masters[master].get(name, (None, 0))
                masters[master][name] = (words[1], max(width, known))
                pin = None
    return masters


def read_netlist(path, masters):
    """Cells as {name: (master, {pin: net})}, with buses split into bits, and the ports as {name: direction}"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    cells = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for item in body.split(";"):
        item = item.strip()
        if not item:
            continue
        word = item.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)", item)
            _, high, low, name = match.groups()
            if high is None:
                ports[name] = word
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = word
            continue
        if word in ("wire", "assign"):
            if word == "assign":
                raise SystemExit("eco diff: assign statements are not handled: %s" % item[:80])
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", item, re.S)
        if match is None:
            continue
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        if master not in masters:
            raise SystemExit("eco diff: no LEF view of %s (%s)" % (master, name))
        pins = {}
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            elif masters[master].get(pin, (None, 1))[1] > 1:
                raise SystemExit("eco diff: bus pin %s of %s is not a concatenation" % (pin, name))
            else:
                pins[pin] = net
        cells[name] = (master, pins)
    return cells, ports


def escaped(name):
    """Instance name as the layout holds it, with its brackets escaped"""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(name):
    """Register name without the synthesis suffix, which tells the flop's reset style"""
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path, masters):
        self.cells, self.ports = read_netlist(path, masters)
        self.masters = masters
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items()
                          if self.kind(master) in ("sequential", "macro")}

    def direction(self, master, pin):
        return self.masters[master].get(pin.split("[")[0], ("INPUT", 1))[0]

    def kind(self, master):
        if master in self.masters and "_ASAP7_" not in master:
            return "macro"
        if master.startswith(SEQUENTIAL):
            return "sequential"
        if master.startswith("TIE"):
            return "tie"
        return "gate"

    def simulate(self, functions, leaf):
        """Random words on every net, from the same words on the registers, macros and ports of both netlists"""
        values = {}
        order = []
        stack = list(self.drivers)
        state = {}
        while stack:
            net = stack.pop()
            if state.get(net) == 2:
                continue
            name, pin = self.drivers.get(net, (None, None))
            if name is None or name == "" or self.kind(self.cells[name][0]) in ("macro", "sequential"):
                values[net] = leaf(("port", pin) if name == "" else (register_name(name or net), pin))
                state[net] = 2
                continue
            master, pins = self.cells[name]
            inputs = [n for p, n in pins.items() if self.direction(master, p) != "OUTPUT"]
            if state.get(net) == 1:
                state[net] = 2
                order.append((net, name, pin))
                continue
            state[net] = 1
            stack.append(net)
            stack.extend(n for n in inputs if state.get(n) != 2)
        for net, name, pin in order:
            master, pins = self.cells[name]
            function, names = functions[(master, pin)]
            values[net] = function(*[values[pins[n]] if n in pins else leaf(("open", n)) for n in names])
        self.values = values
        return values

    def endpoints(self):
        """Every register and macro input and every output port, with the word on it"""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.kind(master) not in ("macro", "sequential"):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    result[(register_name(name), pin)] = self.values.get(net)
        for port, direction in self.ports.items():
            if direction == "output":
                result[("", port)] = self.values.get(port)
        return result


def read_liberty(paths, width):
    """Output functions of every cell as {(cell, pin): (function of words, input pins)}"""
    mask = (1 << width) - 1
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and (cell, pin) not in functions:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
                    function = eval("lambda %s: (%s) & MASK" % (", ".join(names), expression), {"MASK": mask})
                    functions[(cell, pin)] = (function, names)
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--lef", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell used")
    parser.add_argument("--layout", required=True, help="netlist of the base layout, whose nets the patch reuses")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--words", type=int, default=8192, help="random patterns on every net")
    parser.add_argument("--confirm", type=int, default=8, help="length of the second set of words, in first sets")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    masters = read_lef(sorted(glob.glob(os.path.join(args.lef, "*.lef"))))
    functions = read_liberty(args.liberty, args.words)
    base = Netlist(args.base, masters)
    patched = Netlist(args.patched, masters)
    print("eco diff: base %d cells, revision %d cells" % (len(base.cells), len(patched.cells)))

    # Simulate both netlists from the same random words
    # Nets are matched by value: a net of the revision whose words equal a base net's is taken to be that net.
    # The equivalence proof of the result checks the match.
    generator = random.Random(args.seed)
    leaves = {}

    # Draw the words in parts of different density, from nearly all ones to nearly all zeros
    # Plain random words hardly ever raise a wide AND or drop a wide OR, so two rare terms can look equal.
    part = args.words // 8
    shapes = [(1, 0), (1, 0), (2, 1), (2, 0), (4, 1), (4, 0), (7, 1), (7, 0)]

    def biased(count, ones):
        word = generator.getrandbits(part)
        for _ in range(count - 1):
            other = generator.getrandbits(part)
            word = word | other if ones else word & other
        return word

    def drawer(leaves):
        def leaf(key):
            if key not in leaves:
                value = 0
                for index, (count, ones) in enumerate(shapes):
                    value |= biased(count, ones) << (index * part)
                leaves[key] = value
            return leaves[key]
        return leaf

    leaf = drawer(leaves)

    base.simulate(functions, leaf)
    patched.simulate(functions, leaf)

    # Simulate the base layout as well, because its repair rebuilt logic and gates there may no longer carry the
    # value that their synthesized namesakes carry. Only its nets are reused.
    layout = Netlist(args.layout, masters)
    layout.simulate(functions, leaf)
    print("eco diff: base layout %d cells" % len(layout.cells))

    # Draw a second, longer set of words for the revision and the layout
    # A base net is reused only where both sets agree, because a net that is nearly constant, such as a reset
    # term of a rare decode, can agree with another on the first set.
    first = (base.values, patched.values, layout.values)
    part = args.words * args.confirm // 8
    second_leaf = drawer({})
    second_functions = read_liberty(args.liberty, args.words * args.confirm)
    base.simulate(second_functions, second_leaf)
    patched_second = patched.simulate(second_functions, second_leaf)
    layout_second = layout.simulate(second_functions, second_leaf)

    # Take the endpoints of both sets
    # A change that needs a rare decode, such as a rate write to the entry that the word reads in a held cycle,
    # showed on the first set at 11 of a lane's 64 rate bits, so an endpoint counts as changed if either set shows it.
    base_second_ends = base.endpoints()
    patched_second_ends = patched.endpoints()
    base.values, patched.values, layout.values = first

    def layout_net(driver):
        name, pin = driver
        return pin if name == "port" else layout.cells[name][1][pin]

    # Compare every endpoint
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    new_registers = sorted(set(patched.registers) - set(base.registers))
    for register, pin in sorted(set(base_ends) - set(patched_ends)):
        raise SystemExit("eco diff: %s %s is gone from the revision, which this patch cannot remove"
                         % (register or "port", pin))
    changed = sorted(end for end, value in patched_ends.items()
                     if end in base_ends and (base_ends[end] != value or
                                              base_second_ends.get(end) != patched_second_ends.get(end)))
    moved_clocks = [end for end in changed if end[1] in CLOCK_PINS]
    changed = [end for end in changed if end[1] not in CLOCK_PINS]
    print("eco diff: %d endpoints changed, %d new registers" % (len(changed), len(new_registers)))
    for register, pin in changed:
        print("eco diff: changed %s %s" % (register or "port", pin))
    for register in new_registers:
        print("eco diff: new register %s" % register)
    for register, pin in moved_clocks:
        print("eco diff: clock changed on %s %s" % (register, pin))

    # Drivers of every value in the base layout, the gates first and then the buffers and ties
    candidates = {}
    for net, (name, pin) in layout.drivers.items():
        value = layout.values.get(net)
        if value is None:
            continue
        if name == "":
            candidates.setdefault(value, []).insert(0, ("port", pin))
            continue
        master = layout.cells[name][0]
        if layout.kind(master) == "tie" or SUFFIX.sub("", master).startswith(BUFFERS):
            candidates.setdefault(value, []).append((name, pin))
        else:
            candidates.setdefault(value, []).insert(0, (name, pin))

    # Copy the new cones
    # A net whose value the base has is taken from the base; anything else is built from the revision's gates.
    new_cells = {}
    new_nets = {}
    signals = {}

    def new_net(net):
        return ("new", new_nets.setdefault(net, "%s_net_%d" % (args.prefix, len(new_nets))))

    def signal(net):
        if net in signals:
            return signals[net]
        value = patched.values[net]
        name, pin = patched.drivers.get(net, (None, None))
        matches = [driver for driver in candidates.get(value, [])
                   if layout_second.get(layout_net(driver)) == patched_second.get(net)]
        if name and register_name(name) in new_registers:
            result = new_net(net)
        elif matches:
            result = ("base", matches[:8])
        elif name is None:
            raise SystemExit("eco diff: net %s of the revision has no driver" % net)
        elif name == "":
            result = ("base", [("port", pin)])
        else:
            master, pins = patched.cells[name]
            if patched.kind(master) not in ("gate", "tie"):
                raise SystemExit("eco diff: %s %s is new in the revision and cannot be copied" % (master, name))
            result = new_net(net)
            signals[net] = result
            if name not in new_cells:
                connections = {}
                new_cells[name] = ("%s_cell_%d" % (args.prefix, len(new_cells)), master, connections)
                for input_pin, input_net in pins.items():
                    if patched.direction(master, input_pin) == "OUTPUT":
                        connections[input_pin] = new_net(input_net)
                    else:
                        connections[input_pin] = signal(input_net)
        signals[net] = result
        return result

    sys.setrecursionlimit(100000)
    reconnect = []
    for register, pin in changed:
        if register == "":
            reconnect.append(("port", pin, signal(pin)))
        else:
            name = patched.registers[register]
            reconnect.append((base.registers[register], pin, signal(patched.cells[name][1][pin])))
    # Clock sources of registers that move to another clock
    def clock_source(net):
        source = patched.drivers.get(net, ("", net))
        return ("clock", [source if source[0] else ("port", source[1])])

    clocks = []
    for register, pin in moved_clocks:
        if patched.kind(patched.cells[patched.registers[register]][0]) != "sequential" or register not in base.registers:
            raise SystemExit("eco diff: clock of %s %s changed, which only a register can follow" % (register, pin))
        clocks.append((base.registers[register], pin, clock_source(patched.cells[patched.registers[register]][1][pin])))

    registers = []
    for register in new_registers:
        name = patched.registers[register]
        master, pins = patched.cells[name]
        connections = {}
        for pin, net in pins.items():
            if patched.direction(master, pin) == "OUTPUT":
                connections[pin] = new_net(net)
            elif pin in CLOCK_PINS:
                connections[pin] = clock_source(net)
            else:
                connections[pin] = signal(net)
        registers.append((name, master, connections))

    # Write the patch for the layout script
    # The layout escapes the brackets of instance names, though not of ports and pins.
    def tcl_signal(value):
        kind, what = value
        if kind == "new":
            return "new %s" % what
        return "%s {%s}" % (kind, " ".join("{{%s} %s}" % (name if name == "port" else escaped(name), pin)
                                           for name, pin in what))

    def tcl_pins(pins):
        return " ".join("%s {%s}" % (pin, tcl_signal(value)) for pin, value in sorted(pins.items()))

    with open(args.out, "w") as out:
        out.write("set eco_registers {\n")
        for name, master, pins in registers:
            out.write("  {{%s} %s {%s}}\n" % (escaped(name), master, tcl_pins(pins)))
        out.write("}\nset eco_cells {\n")
        for name, master, pins in sorted(new_cells.values(), key=lambda cell: int(cell[0].rsplit("_", 1)[1])):
            out.write("  {%s %s {%s}}\n" % (name, master, tcl_pins(pins)))
        out.write("}\nset eco_reconnect {\n")
        for name, pin, value in reconnect:
            out.write("  {{%s} %s {%s}}\n" % (name if name == "port" else escaped(name), pin, tcl_signal(value)))
        out.write("}\nset eco_clocks {\n")
        for name, pin, value in clocks:
            out.write("  {{%s} %s {%s}}\n" % (escaped(name), pin, tcl_signal(value)))
        out.write("}\n")
    print("eco diff: %d new gates, %d new registers, %d pins to reconnect, %d clocks to move, patch in %s"
          % (len(new_cells), len(registers), len(reconnect), len(clocks), args.out))


if __name__ == "__main__":
    main()
