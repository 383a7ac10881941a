#!/usr/bin/env python3
"""Nets and layers whose wiring differs between two routed DEFs of one layout."""

import argparse
import collections
import re
import sys


def read_wiring(path):
    wiring = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
        else:
            print(f"wire diff: FAIL {path} has no NETS section")
            sys.exit(1)
        name = None
        body = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                body = []
            body.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(body)
                routed = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                wiring[name] = (text.split("+")[0], routed)
    return wiring


def layers(routed):
    found = set(re.findall(r"\b(M\d+)\b", routed))
    found |= {f"V{via[3]}{via[4]}" for via in re.findall(r"\bVIA\d\d\w*", routed)}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = read_wiring(args.before)
    after = read_wiring(args.after)
    changed = collections.Counter()
    rewired = 0
    new = [net for net in after if net not in before]
    gone = [net for net in before if net not in after]
    for net, (pins, routed) in after.items():
        if net in before and before[net][1] == routed:
            continue
        rewired += 1
        old = before.get(net, ("", ""))[1]
        old_segments = set(re.split(r"\bNEW\b", old))
        new_segments = set(re.split(r"\bNEW\b", routed))
        for segment in old_segments ^ new_segments:
            for layer in layers(segment):
                changed[layer] += 1
    print(f"wire diff: {len(after)} nets, {rewired} with other wiring, {len(new)} new, {len(gone)} gone")
    for layer in sorted(changed, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        print(f"wire diff: {layer:4s} {changed[layer]} changed segments")


if __name__ == "__main__":
    main()
