#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 JSON report: clocks against their targets,
resource use and the worst paths. Exits 1 if any clock misses."""
import json
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
             "TRELLIS_IO", "IOLOGIC", "ECLKSYNCB", "CLKDIVF", "DCCA"]


def main():
    report = json.load(open(sys.argv[1]))
    missed = 0
    print("| Clock | Target MHz | Achieved MHz | Slack ns |")
    print("|---|---|---|---|")
    for clock, figures in sorted(report["fmax"].items()):
        target, achieved = figures["constraint"], figures["achieved"]
        slack = 1000.0 / target - 1000.0 / achieved
        if achieved < target:
            missed += 1
        print(f"| {clock} | {target:.1f} | {achieved:.1f} | {slack:+.2f} |")
    print()
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for name in RESOURCES:
        if name in report["utilization"]:
            use = report["utilization"][name]
            print(f"| {name} | {use['used']} | {use['available']} |")
    print()
    for path in report.get("critical_paths", []):
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] == "logic")
        start = steps[0]["from"]["cell"]
        end = steps[-1]["to"]["cell"]
        print(f"{path['from']} -> {path['to']}: {total:.2f} ns, {logic:.2f} ns logic in "
              f"{sum(1 for s in steps if s['type'] == 'logic')} cells, from {start} to {end}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
