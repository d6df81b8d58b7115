#!/usr/bin/env python3
"""Wires on the next track beside nets with a non-default rule (a report, not a check).

The clock tree's nets carry a non-default rule of double spacing at the layer's own
width. A wire of another net on the next routing track beside such a net breaks that
rule's spacing; sign-off holds nets with a non-default rule to the LEF's spacing only,
so this script measures it, from the centre lines of a DEF's regular wiring.

usage: ndr_neighbours.py DEF [--among NETS_FILE]
  --among: count only neighbours named in NETS_FILE (one net a line), for example the
           nets that an ECO routed; nets in the file are not counted as held nets.
Prints the number of nets with a non-default rule, those with a neighbour on the next
track, the length of that run in um by layer, and the ten longest.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco1_wires  # noqa: E402


def tracks(def_path):
    """The track step of each layer and axis in the DEF's TRACKS statements: 'Y'
    tracks give the centre lines of horizontal wires, 'X' tracks those of vertical
    ones."""
    steps = {}
    pattern = re.compile(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (.+?) ;")
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                break
            match = pattern.match(line)
            if match:
                for layer in match.group(3).split():
                    key = (layer, match.group(1))
                    steps[key] = min(steps.get(key, 1 << 30), int(match.group(2)))
    return steps


def ndr_nets(def_path):
    names = set()
    with open(def_path) as channel:
        inside = False
        for line in channel:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            # a net's rule stands in its statement after its name's '- NAME' line,
            # on that line or a later one
            if inside and line.startswith("    - "):
                current = line.split()[1]
            if inside and "NONDEFAULTRULE" in line:
                names.add(current)
    return names


def segments(paths):
    out = []
    for path in paths:
        previous = None
        for item in path["items"]:
            if item[0] == "pt":
                if previous is not None and previous != (item[1], item[2]):
                    out.append((path["layer"], previous[0], previous[1], item[1], item[2]))
                previous = (item[1], item[2])
            elif item[0] == "via":
                previous = None
    return out


def main():
    args = sys.argv[1:]
    among = None
    if "--among" in args:
        index = args.index("--among")
        with open(args[index + 1]) as channel:
            among = {line.strip() for line in channel if line.strip()}
        del args[index:index + 2]
    if len(args) != 1:
        sys.exit(__doc__)
    def_path = args[0]
    steps = tracks(def_path)
    if not steps:
        sys.exit(f"ndr: no TRACKS in {def_path}")
    rule_nets = ndr_nets(def_path)
    if not rule_nets:
        sys.exit(f"ndr: no net with a non-default rule in {def_path}")
    wiring = eco1_wires.read_nets(def_path)
    held = {name for name in rule_nets if name in wiring and (among is None or name not in among)}
    # other nets' segments by layer, direction and centre line
    index = collections.defaultdict(list)
    for name, paths in wiring.items():
        if name in rule_nets or (among is not None and name not in among):
            continue
        for layer, x1, y1, x2, y2 in segments(paths):
            if y1 == y2:
                index[(layer, "h", y1)].append((min(x1, x2), max(x1, x2)))
            else:
                index[(layer, "v", x1)].append((min(y1, y2), max(y1, y2)))
    runs = collections.Counter()
    by_layer = collections.Counter()
    for name in held:
        for layer, x1, y1, x2, y2 in segments(wiring[name]):
            if y1 == y2:
                key, centre, low, high = "h", y1, min(x1, x2), max(x1, x2)
            else:
                key, centre, low, high = "v", x1, min(y1, y2), max(y1, y2)
            axis = (layer, "Y" if key == "h" else "X")
            if axis not in steps:
                raise SystemExit(f"ndr: layer {layer} has no {axis[1]} tracks")
            step = steps[axis]
            for side in (centre - step, centre + step):
                for a, b in index.get((layer, key, side), ()):
                    overlap = min(b, high) - max(a, low)
                    if overlap > 0:
                        runs[name] += overlap
                        by_layer[layer] += overlap
    print(f"ndr: {def_path}: {len(held)} nets with a non-default rule"
          + ("" if among is None else f" (neighbours only among {len(among)} listed nets)"))
    print(f"ndr: {len(runs)} of them with another net on the next track, {sum(runs.values()) / 1000:.1f} um in all")
    for layer in sorted(by_layer):
        print(f"ndr:   {layer} {by_layer[layer] / 1000:.1f} um")
    for name, length in runs.most_common(10):
        print(f"ndr:   {name} {length / 1000:.1f} um")


if __name__ == "__main__":
    main()
