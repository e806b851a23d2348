#!/usr/bin/env python3
"""Sum a router2 congestion heatmap (--router2-heatmap PREFIX writes
PREFIX_congestion_by_coordinate_N.csv after iteration N) over the regions of
the floorplan, and over 10-column bands of the core region.

usage: heatmap_regions.py PREFIX_congestion_by_coordinate_N.csv

The file has one row per tile column x and one value per tile row y. A
region's figure is its sum and its sum per tile; regions overlap at their
seams, so the sums do not add up to the total."""
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import floorplan  # noqa: E402  (the region table of flow/floorplan.py)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    grid = []
    for row in csv.reader(open(sys.argv[1])):
        values = [float(value) for value in row if value.strip() != ""]
        if values:
            grid.append(values)
    if len(grid) < 100 or min(len(row) for row in grid) < 90:
        sys.exit(f"{sys.argv[1]}: {len(grid)} rows, not a congestion map of the 85k device")

    def total(x0, y0, x1, y1):
        return sum(grid[x][y] for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))

    regions = floorplan.logic_regions()
    print(f"total {sum(map(sum, grid)):.0f}")
    print("| Region | Sum | Per tile |")
    print("|---|---|---|")
    for name, (x0, y0, x1, y1) in regions.items():
        area = (x1 - x0 + 1) * (y1 - y0 + 1)
        value = total(x0, y0, x1, y1)
        print(f"| {name} | {value:.0f} | {value / area:.2f} |")
    x0, y0, x1, y1 = regions["core"]
    print()
    print("| Core columns | Sum |")
    print("|---|---|")
    for start in range(x0, x1 + 1, 10):
        end = min(start + 9, x1)
        print(f"| {start} to {end} | {total(start, y0, end, y1):.0f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
