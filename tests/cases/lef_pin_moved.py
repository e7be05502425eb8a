#!/usr/bin/env python3
# ============================================================================
# lef_pin_moved.py : abstract copy with one pin rectangle moved
# ============================================================================

import argparse
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description="Copy a LEF with the first rectangle of one pin moved along its edge.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--distance-um", type=Decimal, default=Decimal(10))
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    size = None
    inside = False
    moved = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (Decimal(words[1]), Decimal(words[3]))
        elif words == ["PIN", args.pin]:
            inside = True
        elif words == ["END", args.pin]:
            break
        elif inside and words[:1] == ["RECT"] and words[-1] == ";" and len(words) == 6:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            step = args.distance_um
            if x0 == 0 or x1 == size[0]:
                y0, y1 = y0 + step, y1 + step
            else:
                x0, x1 = x0 + step, x1 + step
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0} {y0} {x1} {y1} ;\n"
            moved = (words[1:5], (x0, y0, x1, y1))
            break

    if moved is None:
        sys.exit(f"lef_pin_moved.py: no RECT of pin {args.pin} in {args.source}")

    with open(args.target, "w") as handle:
        handle.writelines(lines)
    before, after = moved
    print(f"moved a rectangle of {args.pin} from {' '.join(before)} to {' '.join(map(str, after))}")


if __name__ == "__main__":
    main()
