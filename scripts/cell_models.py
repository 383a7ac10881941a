#!/usr/bin/env python3
"""Cell models for every threshold voltage"""

import argparse
import glob
import os
import re
import sys

SUFFIXES = {"LVT": "_ASAP7_75t_L", "SLVT": "_ASAP7_75t_SL"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies, outside the repository")
    parser.add_argument("--list", required=True, help="option file that names every model as a library")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print("cell models: no RVT models in %s" % args.models)
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Rename the RVT cells for the other threshold voltages
    # The primitives keep their names: their include guards let them be defined once.
    files = list(sources)
    for source in sources:
        text = open(source).read()
        for vt, suffix in SUFFIXES.items():
            copy = os.path.join(args.out, os.path.basename(source).replace("_RVT_", "_%s_" % vt))
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", suffix, text))
            files.append(copy)

    with open(args.list, "w") as listing:
        for path in files:
            listing.write("-v %s\n" % os.path.abspath(path))
    print("cell models: %d RVT files and %d copies in %s" % (len(sources), len(files) - len(sources), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
