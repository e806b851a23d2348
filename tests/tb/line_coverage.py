#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage data file."""
import collections
import re
import sys

MINIMUM = 90.0


def main():
    if len(sys.argv) != 3:
        print("usage: line_coverage.py <coverage.dat> <rtl_prefix>")
        return 2
    data, prefix = sys.argv[1], sys.argv[2]

    # One point per file, line and column, hit if any instance ran it
    entry = re.compile(r"^C '(.*)' (\d+)$")
    points = {}
    with open(data, encoding="latin-1") as text:
        for raw in text:
            match = entry.match(raw.rstrip("\n"))
            if not match:
                continue
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
            if fields.get("t") != "line" or not fields.get("f", "").startswith(prefix):
                continue
            key = (fields["f"], int(fields.get("l", 0)), fields.get("n", ""))
            points[key] = points.get(key, False) or int(match.group(2)) > 0

    per_file = collections.defaultdict(lambda: [0, 0])
    for (name, _, _), hit in points.items():
        per_file[name][0] += hit
        per_file[name][1] += 1
    for name in sorted(per_file):
        hit, total = per_file[name]
        print(f"{name:36s} {hit:6d} / {total:<6d} {100.0 * hit / total:5.1f}%")
    hit = sum(v[0] for v in per_file.values())
    total = sum(v[1] for v in per_file.values())
    if total == 0:
        print(f"no line coverage points under {prefix}")
        return 1
    share = 100.0 * hit / total
    print(f"RTL line coverage {hit} / {total} = {share:.1f}% (target {MINIMUM:.0f}%)")
    return 0 if share >= MINIMUM else 1


if __name__ == "__main__":
    sys.exit(main())
