#!/usr/bin/env python3
"""Placed slack against the open items"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the layout stage")
    parser.add_argument("--pattern", default=r"placed timing at ss: wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ps")
    parser.add_argument("--key", required=True, help="key of the open item that may list a negative slack")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the slack
    found = None
    with open(args.log) as log:
        for line in log:
            match = re.search(args.pattern, line)
            if match:
                found = match
    if found is None:
        print("slack: no line matching '%s' in %s" % (args.pattern, args.log))
        return 1
    wns, tns = float(found.group(1)), float(found.group(2))
    print("slack: wns %.1f ps, tns %.1f ps (%s)" % (wns, tns, args.log))
    if wns >= 0:
        print("slack: met")
        return 0

    # Look for the open item
    listed = False
    try:
        with open(args.pending) as pending:
            listed = any(line.split()[:1] == [args.key] for line in pending if line.strip())
    except FileNotFoundError:
        pass
    if listed:
        print("slack: negative, listed in %s under %s" % (args.pending, args.key))
        return 0
    print("slack: negative and not listed in %s under %s" % (args.pending, args.key))
    return 1


if __name__ == "__main__":
    sys.exit(main())
