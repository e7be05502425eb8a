#!/usr/bin/env python3
# ============================================================================
# pin_moved.py : layout copy with one signal pin moved along its edge
# ============================================================================

import argparse
import re
import sys

PLACE = re.compile(r"^(\s*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one signal pin moved along its edge.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--distance-um", type=float, default=10.0)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    units = None
    die = None
    section = False
    inside = False
    moved = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[:1] == ["PINS"]:
            section = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif section and words[:1] == ["-"]:
            inside = words[1] == args.pin
            if inside and "SIGNAL" not in words:
                sys.exit(f"pin_moved.py: {args.pin} is not a signal pin")
        elif inside:
            match = PLACE.match(line.rstrip("\n"))
            if not match:
                continue
            x, y = int(match.group(2)), int(match.group(3))
            step = round(args.distance_um * units)
            x0, y0, x1, y1 = die
            gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            edge = min(gaps, key=gaps.get)
            if edge in ("west", "east"):
                y += step
            else:
                x += step
            lines[index] = f"{match.group(1)}{x} {y}{match.group(4)}\n"
            moved = (edge, x, y)
            break

    if moved is None:
        sys.exit(f"pin_moved.py: no placed signal pin {args.pin} in {args.source}")

    with open(args.target, "w") as handle:
        handle.writelines(lines)
    edge, x, y = moved
    print(f"moved {args.pin} by {args.distance_um:g} um along the {edge} edge to ({x / units:.3f}, {y / units:.3f})")


if __name__ == "__main__":
    main()
