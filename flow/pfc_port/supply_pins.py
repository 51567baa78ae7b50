#!/usr/bin/env python3
"""Split the abstract's supply straps into pieces along their length."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--piece", type=float, default=5.4, help="piece length, um")
    args = parser.parse_args()

    text = args.lef.read_text()
    lines = []
    pin = None
    layer = None
    straps = 0
    pieces = 0
    shapes = 0
    for line in text.splitlines():
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*END\s+(\S+)", line)
        if match and match.group(1) == pin:
            pin = None
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if match and pin in ("VDD", "VSS") and layer == args.layer:
            shapes += 1
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            count = int((x1 - x0) // args.piece)
            if count >= 2:
                straps += 1
                step = (x1 - x0) / count
                for k in range(count):
                    left = x0 + k * step
                    right = x1 if k == count - 1 else x0 + (k + 1) * step
                    lines.append(f"{indent}RECT {left:.4f} {y0:.4f} {right:.4f} {y1:.4f} ;")
                    pieces += 1
                continue
        lines.append(line)

    if shapes == 0:
        print(f"error: no supply pin on {args.layer} in {args.lef}", file=sys.stderr)
        return 1
    args.lef.write_text("\n".join(lines) + "\n")
    print(f"supply_pins: {straps} straps on {args.layer} split into {pieces} pieces")
    return 0


if __name__ == "__main__":
    sys.exit(main())
