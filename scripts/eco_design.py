#!/usr/bin/env python3
"""Design description of the patched sources"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="design.json inside the copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--folder", help="where the copy stands now, if it is to be moved to the prefix")
    args = parser.parse_args()
    folder = args.folder or args.prefix

    with open(args.json) as stream:
        design = json.load(stream)

    # Rewrite the RTL and bench files that the copy holds
    def moved(paths):
        return [os.path.join(args.prefix, path) if os.path.exists(os.path.join(folder, path)) else path
                for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench.get("inc") or [])

    with open(args.json, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco sources: {len(design['files'])} RTL files and {len(bench['files'])} bench files in {args.prefix}")


if __name__ == "__main__":
    main()
