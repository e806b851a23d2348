#!/usr/bin/env python3
"""Draw a small PNG of a placed ECP5 design, one colour per top-level unit."""
import json
import re
import struct
import sys
import zlib

COLOURS = [
    ("lane 0", r"g_lane\[0\]\.", (230, 25, 75)), ("lane 1", r"g_lane\[1\]\.", (60, 180, 75)),
    ("lane 2", r"g_lane\[2\]\.", (255, 225, 25)), ("lane 3", r"g_lane\[3\]\.", (0, 130, 200)),
    ("lane 4", r"g_lane\[4\]\.", (245, 130, 48)), ("lane 5", r"g_lane\[5\]\.", (145, 30, 180)),
    ("core", r"u_core\.", (70, 240, 240)), ("TU store", r"u_store\.", (0, 128, 128)),
    ("receiver", r"u_rx(_phy)?\.", (240, 50, 230)), ("transmitter", r"u_tx(_phy)?\.", (210, 245, 60)),
    ("control", r"u_ctl\.", (128, 128, 128)), ("clocking", r"u_clocking\.", (0, 0, 0)),
]
OTHER = (170, 110, 40)
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    routed, png = sys.argv[1], sys.argv[2]
    scale = 4
    design = json.load(open(routed))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    cells = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), name, cell["type"]))
    width = max(c[0] for c in cells) + 2
    height = max(c[1] for c in cells) + 2
    pixels = [[(255, 255, 255)] * (width * scale) for _ in range(height * scale)]
    counts = {}
    for x, y, name, kind in cells:
        colour, label = OTHER, "other"
        for unit, pattern, rgb in COLOURS:
            if re.match(pattern, name):
                colour, label = rgb, unit
                break
        counts[label] = counts.get(label, 0) + 1
        size = scale if kind in ("DP16KD", "MULT18X18D", "ALU54B") else scale - 1
        for dy in range(size):
            for dx in range(size):
                pixels[y * scale + dy][x * scale + dx] = colour
    write_png(png, width * scale, height * scale, pixels)
    for unit, _, rgb in COLOURS + [("other", "", OTHER)]:
        if unit in counts:
            print(f"{unit:12s} rgb{rgb} {counts[unit]} cells")


if __name__ == "__main__":
    main()
