#!/usr/bin/env python3
"""List the routed paths between clock domains from a nextpnr-ecp5 JSON
report (--report with --detailed-timing-report). nextpnr reports the longest
path of each ordered clock pair; each is printed with its delay, its end
points and the period of the faster clock, which bounds it. Exits 1 when the
report has no critical paths, a path it cannot read, or a crossing longer
than the faster clock's period."""
import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: crossing_report.py REPORT.json", file=sys.stderr)
        return 2
    report = json.load(open(sys.argv[1]))
    if "fmax" not in report or "critical_paths" not in report:
        print("error: the report has no fmax or critical_paths section", file=sys.stderr)
        return 1
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}

    # Path ends are named "posedge CLOCK" or "<async>" for a port. Paths to
    # and from ports belong to the timing budget of the external interfaces.
    def clock_of(end):
        for edge in ("posedge ", "negedge "):
            if end.startswith(edge):
                return end[len(edge):]
        return None

    rows = []
    ports = 0
    failed = False
    for path in report["critical_paths"]:
        try:
            source, target, steps = path["from"], path["to"], path["path"]
            delay = sum(step["delay"] for step in steps)
            start = steps[0]["from"]["cell"]
            end = steps[-1]["to"]["cell"]
        except (KeyError, IndexError, TypeError) as error:
            print(f"error: unreadable path entry ({error!r})", file=sys.stderr)
            return 1
        if source == "<async>" or target == "<async>":
            ports += 1
            continue
        if clock_of(source) is None or clock_of(target) is None:
            print(f"error: unreadable path end {source} or {target}", file=sys.stderr)
            return 1
        if source == target:
            continue
        clocks = [clock for clock in (clock_of(source), clock_of(target)) if clock in periods]
        if len(clocks) != 2:
            print(f"error: {source} or {target} has no constraint", file=sys.stderr)
            return 1
        bound = min(periods[clock] for clock in clocks)
        verdict = "within" if delay < bound else "LONGER THAN"
        failed |= delay >= bound
        rows.append((source, target, delay, bound, verdict, start, end))

    print("| From | To | Routed delay ns | Faster period ns | | Start | End |")
    print("|---|---|---|---|---|---|---|")
    for source, target, delay, bound, verdict, start, end in sorted(rows):
        print(f"| {source} | {target} | {delay:.2f} | {bound:.2f} | {verdict} | `{start}` | `{end}` |")
    print(f"\n{ports} paths to or from ports are left to the timing budget of the external interfaces.")
    if not rows:
        print("error: the report lists no path between two clocks", file=sys.stderr)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
