#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
FLOPS = ("SDFH",)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def read_netlist(path, top):
    """Return the cells as {name: (cell, {pin: net})}, the drivers as {net: (name, pin)} and the ports"""
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if start is None:
        raise SystemExit("scan chains: no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]

    ports = {}
    cells = {}
    drivers = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for item in body.split(";")[1:]:
        item = item.strip()
        if not item:
            continue
        word = item.split(None, 1)[0]
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", item)
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            continue
        if word in ("wire", "assign", "inout"):
            if word == "assign":
                raise SystemExit("scan chains: assign statements are not handled: %s" % item[:80])
            continue
        match = statement.match(item)
        if match is None:
            continue
        cell, name, connections = match.groups()
        pins = {p: n for p, n in pin.findall(connections)}
        cells[name] = (cell, pins)
        for p, net in pins.items():
            if p in OUTPUT_PINS or p.endswith("_out"):
                drivers[net] = (name, p)
    return cells, drivers, ports


def trace_back(net, cells, drivers, ports):
    """Follow a net back through buffers and inverters; return (flop or port, inversions, buffers)"""
    inversions = 0
    buffers = 0
    while True:
        if ports.get(net) == "input":
            return ("port", net), inversions, buffers
        if net not in drivers:
            return ("open", net), inversions, buffers
        name, output = drivers[net]
        cell, pins = cells[name]
        if cell.startswith(FLOPS) and output == "QN":
            return ("flop", name), inversions, buffers
        if cell.startswith(BUFFERS):
            buffers += 1
        elif cell.startswith(INVERTERS):
            inversions += 1
        else:
            return ("cell", "%s (%s)" % (name, cell)), inversions, buffers
        net = pins["A"]


def clock_port(net, cells, drivers, ports):
    """Follow a clock net back through buffers and clock gates to its port"""
    for _ in range(100):
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        name, _ = drivers[net]
        cell, pins = cells[name]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif cell.startswith(BUFFERS + INVERTERS):
            net = pins["A"]
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="canopy_tse")
    parser.add_argument("--header", help="SystemVerilog include with the lengths, inversions and clocks")
    args = parser.parse_args()

    # Read the netlist
    cells, drivers, ports = read_netlist(args.netlist, args.top)
    flops = {name for name, (cell, _) in cells.items() if cell.startswith(FLOPS)}
    outputs = sorted((p for p in ports if p.startswith("scan_out[")), key=lambda p: int(p[9:-1]))
    print("scan chains: %s, %d cells, %d scan flops, %d chains"
          % (args.netlist, len(cells), len(flops), len(outputs)))

    # Walk each chain from its output back to its input
    errors = []
    chains = []
    seen = set()
    for index, output in enumerate(outputs):
        length = 0
        inversions = 0
        buffers = 0
        clocks = set()
        net = output
        while True:
            (kind, name), inverted, buffered = trace_back(net, cells, drivers, ports)
            inversions += inverted
            buffers += buffered
            if kind != "flop":
                break
            if name in seen:
                errors.append("chain %d: %s is reached twice" % (index, name))
                kind = "loop"
                break
            seen.add(name)
            length += 1
            inversions += 1
            pins = cells[name][1]
            clocks.add(clock_port(pins["CLK"], cells, drivers, ports))
            net = pins["SI"]
        if kind != "port" or name != "scan_in[%d]" % index:
            errors.append("chain %d: ends at %s %s, not at scan_in[%d]" % (index, kind, name, index))
        if len(clocks) != 1 or None in clocks:
            errors.append("chain %d: clocked from %s" % (index, ", ".join(sorted(map(str, clocks)))))
        clock = sorted(map(str, clocks))[0] if clocks else "none"
        chains.append((length, inversions % 2, clock))
        print("scan chains: chain %d, %d flops, %d buffers, returns the input %s, clock %s"
              % (index, length, buffers, "inverted" if inversions % 2 else "as shifted in", clock))

    # Check that every scan flop is on a chain
    missing = sorted(flops - seen)
    if missing:
        errors.append("%d scan flops on no chain, for example %s" % (len(missing), ", ".join(missing[:3])))

    # Write the include for the testbench
    if args.header:
        with open(args.header, "w") as header:
            header.write("localparam int CHAINS = %d;\n" % len(chains))
            header.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c[0]) for c in chains))
            header.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(c[1]) for c in chains))
            header.write("localparam bit ON_PCLK [CHAINS] = '{%s};\n"
                         % ", ".join("1" if c[2] == "pclk" else "0" for c in chains))

    for error in errors:
        print("scan chains: %s" % error)
    print("scan chains: %s" % ("FAIL" if errors else "walk done"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
