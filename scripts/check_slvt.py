#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count the placed cells by flavour
    # Fill and tap cells are left out, and so are macros, which carry no flavour suffix.
    counts = {"R": 0, "L": 0, "SL": 0}
    left_out = 0
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    flavour = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
    with open(args.def_file) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line) if in_components else None
            if not match:
                continue
            master = match.group(1)
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                left_out += 1
                continue
            kind = flavour.search(master)
            if kind is None or kind.group(1) not in counts:
                left_out += 1
                continue
            counts[kind.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt: no standard cells found in %s" % args.def_file)
        return 1

    share = 100.0 * counts["SL"] / total
    print("slvt: %d standard cells (RVT %d, LVT %d, SLVT %d), %d fill, tap and macro instances left out"
          % (total, counts["R"], counts["L"], counts["SL"], left_out))
    print("slvt: SLVT share %.2f%%, limit %.1f%%" % (share, args.limit))
    if share > args.limit:
        print("slvt: FAIL")
        return 1
    print("slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
