#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : copy of a SPEF file with every capacitance scaled
# ============================================================================
#
# Usage: scale_spef.py IN.spef FACTOR OUT.spef
#
# The kit's extraction rules are nominal only. Sign-off's slow corner takes
# their capacitance times 1.12 and its fast corner times 0.88; the repair on
# the routed layout reads copies scaled the same way, so that it sees the
# wire-bound paths as sign-off does. Each *D_NET total and each value in a
# *CAP section, ground or coupling, is multiplied; resistance stays. A line
# of a *CAP section that is not an index, one or two nodes and a number
# stops the script with exit 1.

import sys


def scale(source, factor, target):
    in_cap = False
    nets = 0
    caps = 0
    with open(source) as inp, open(target, "w") as out:
        for number, line in enumerate(inp, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"line {number}: *D_NET without one total")
                total = float(fields[2]) * factor
                line = f"*D_NET {fields[1]} {total:.6g}\n"
                nets += 1
                in_cap = False
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4) or not fields[0].isdigit():
                    raise ValueError(f"line {number}: not a capacitance: {line.strip()}")
                try:
                    value = float(fields[-1]) * factor
                except ValueError:
                    raise ValueError(f"line {number}: not a capacitance: {line.strip()}")
                line = " ".join(fields[:-1]) + f" {value:.6g}\n"
                caps += 1
            out.write(line)
    if nets == 0:
        raise ValueError("no *D_NET in the file")
    return nets, caps


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py IN.spef FACTOR OUT.spef")
    factor = float(sys.argv[2])
    try:
        nets, caps = scale(sys.argv[1], factor, sys.argv[3])
    except (OSError, ValueError) as error:
        sys.exit(f"scale_spef.py: {error}")
    print(f"scale_spef.py: {nets} nets, {caps} capacitances times {factor}")


if __name__ == "__main__":
    main()
