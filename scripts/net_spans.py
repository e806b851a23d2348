#!/usr/bin/env python3
"""List the nets of a placed or routed nextpnr-ecp5 JSON netlist by the tile
distance from their driver to their farthest load.

usage: net_spans.py NETLIST.json [--min TILES] [--fanout-limit N]

Distances are Manhattan distances between the tiles of the driver cell and
the load cell, in tiles of the 127 x 96 grid. Nets are grouped by name with
the bit index and the mapping suffixes removed, and each group is printed
with its longest member. Nets with more loads than the fanout limit (clocks,
constants) are listed separately with their load count."""
import argparse
import collections
import json
import re
import sys

SUFFIX = re.compile(r"_(TRELLIS|LUT4|CCU2C|DPR|PFUMX|L6MUX).*")


def tile(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--min", type=int, default=40)
    parser.add_argument("--fanout-limit", type=int, default=200)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    modules = design["modules"]
    if len(modules) != 1:
        sys.exit(f"expected one module in {args.netlist}, found {len(modules)}")
    module = next(iter(modules.values()))

    where = {}
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        place = tile(cell)
        if place is None:
            continue
        where[name] = place
        for port, direction in cell.get("port_directions", {}).items():
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    loads[bit].append(name)
    if not where:
        sys.exit(f"no placed cells in {args.netlist}")

    names = {}
    for net, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or len(net) < len(names[bit])):
                names[bit] = net

    groups = collections.defaultdict(list)
    wide = []
    for bit, source in driver.items():
        sinks = loads.get(bit, [])
        if not sinks:
            continue
        far = max(sinks, key=lambda s: abs(where[s][0] - where[source][0]) + abs(where[s][1] - where[source][1]))
        span = abs(where[far][0] - where[source][0]) + abs(where[far][1] - where[source][1])
        name = names.get(bit, f"<bit {bit}>")
        if len(sinks) > args.fanout_limit:
            wide.append((span, len(sinks), name, source, where[source]))
            continue
        if span < args.min:
            continue
        key = SUFFIX.sub("", re.sub(r"\[\d+\]", "[]", name))
        groups[key].append((span, len(sinks), source, where[source], far, where[far]))

    print(f"| Net group | Nets of {args.min}+ tiles | Longest | Loads | From | To |")
    print("|---|---|---|---|---|---|")
    ranked = sorted(groups.items(), key=lambda item: -max(entry[0] for entry in item[1]))
    for key, entries in ranked[:args.top]:
        span, count, source, at, far, far_at = max(entries)
        print(f"| {key} | {len(entries)} | {span} | {count} | {source} {at} | {far} {far_at} |")
    print()
    print(f"Nets with more than {args.fanout_limit} loads:")
    for span, count, name, source, at in sorted(wide, reverse=True):
        print(f"  {name}: {count} loads, farthest {span} tiles from {source} {at}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
