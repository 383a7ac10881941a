#!/usr/bin/env python3
"""Give the spare flops that a metal patch took the names of their registers in a netlist copy."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to rename in place")
    parser.add_argument("--golden", required=True, help="netlist that holds the register names")
    parser.add_argument("--names", required=True, help="lines of spare flop and register name")
    args = parser.parse_args()

    golden = open(args.golden).read()
    text = open(args.netlist).read()
    renamed = 0
    with open(args.names) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            spare, register = words

            # Find the register's full name, with the suffix that synthesis gave it
            match = re.findall(r"\\(" + re.escape(register) + r"\$\S*) ", golden)
            if len(set(match)) != 1:
                print(f"rename registers: FAIL {register} is named {len(set(match))} times in {args.golden}")
                sys.exit(1)
            pattern = re.compile(r"(^\s*\w+\s+)\\?" + re.escape(spare) + r"(\s*\()", re.M)
            text, count = pattern.subn(lambda m: m.group(1) + "\\" + match[0] + " " + m.group(2).lstrip(), text)
            if count != 1:
                print(f"rename registers: FAIL {spare} is declared {count} times in {args.netlist}")
                sys.exit(1)
            renamed += 1
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"rename registers: {renamed} spare flops named as their registers")


if __name__ == "__main__":
    main()
