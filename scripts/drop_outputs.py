#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop outputs: no module {args.top} in {args.netlist}")
    body_start = header.end()
    end = text.find("endmodule", body_start)

    # Take each port out of the header and declare it as a wire
    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[body_start:end]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop outputs: {port} is no port of {args.top}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop outputs: no output declaration of {port}")
        print(f"drop outputs: {port} is now a wire of {args.top}")

    new_header = "module " + args.top + " (" + ",\n    ".join(ports) + ");"
    with open(args.out, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
