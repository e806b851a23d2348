#!/usr/bin/env python3
"""Fail when the packed design needs more of any resource than the device has."""
import re
import sys

LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def main():
    text = open(sys.argv[1]).read()
    if "Device utilisation" not in text:
        print("no utilisation section in the log")
        return 1
    rows = LINE.findall(text[text.index("Device utilisation"):])
    if not rows:
        print("utilisation section has no rows")
        return 1
    over = 0
    for name, used, available, _ in rows:
        used, available = int(used), int(available)
        if used > available:
            print(f"{name}: {used} of {available} ({100.0 * used / available:.0f}%), does not fit")
            over += 1
        elif used:
            print(f"{name}: {used} of {available}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
