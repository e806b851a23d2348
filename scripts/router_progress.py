#!/usr/bin/env python3
"""Summarize how far nextpnr's routers got, from one or more nextpnr logs.

usage: router_progress.py LOG [LOG ...]

For router1 it prints the arcs to route, the routing time so far, the arcs
left and the seconds per 1,000 arcs of the last batch and of the last ten;
for router2 the overused wires after each iteration. A log that shows no
routing at all is an error, as is a log that cannot be read."""
import re
import sys

ROUTER1 = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+\d+\s+\d+ \|\s+(\d+)\|\s+([\d.]+)\s+([\d.]+)\|")
ROUTER2 = re.compile(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+)")
TOTAL = re.compile(r"^Info: Routing (\d+) arcs\.")


def summarize(path):
    total = None
    batches = []
    overused = []
    done = False
    for line in open(path, errors="replace"):
        if match := TOTAL.match(line):
            total = int(match.group(1))
        elif match := ROUTER1.match(line):
            batches.append((int(match.group(1)), int(match.group(2)), float(match.group(3)), float(match.group(4))))
        elif match := ROUTER2.match(line):
            overused.append((int(match.group(1)), int(match.group(2))))
        elif "Routing complete" in line or "Router2 time" in line:
            done = True
    if batches:
        iterations, left, batch, seconds = batches[-1]
        recent = batches[-10:]
        per_batch = sum(entry[2] for entry in recent) / len(recent)
        return (f"{path}: router1, {total} arcs, {seconds / 60:.1f} minutes of routing, {left} arcs left, "
                f"{batch:.1f} s for the last 1,000 arcs, {per_batch:.1f} s on average over the last {len(recent)}"
                + (", finished" if done else ""))
    if overused:
        steps = ", ".join(f"{iteration}: {count}" for iteration, count in overused)
        return f"{path}: router2, overused wires after each iteration {steps}" + (", finished" if done else "")
    raise ValueError(f"{path}: no routing progress found")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        try:
            print(summarize(path))
        except (OSError, ValueError) as error:
            print(error, file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
