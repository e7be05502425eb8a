#!/usr/bin/env python3
"""Run the kit's well rules on a final GDS as drawn, its SRAMs included.

Sign-off checks a copy of the layout in which each SRAM keeps only part of
its drawing; the NWell rows of its bit-cell array stay, their ties do not,
so each row is a net of its own there and the kit's NW.b1 (1.8 um between
NWells of different nets) marks the 1.66 um between rows. Sign-off leaves
markers on its black boxes out of its count. This script runs the kit's
main deck, tables nwell and nbulay, on the GDS that the flow streams, where
the rows are tied, and fails on any marker.

With --expect RULE it fails unless RULE marks the GDS (the failing case,
tests/cases/wells_bad.py).

usage: wells_drc.py --gds FILE --top NAME --work DIR [--threads N] [--expect RULE]
"""

import argparse
import os
import sys

from macro_gap_drc import kit_dir, markers, run_deck

TABLES = ["-rd", "run_mode=deep", "-rd", "no_feol=true", "-rd", "no_beol=true",
          "-rd", "no_offgrid=true", "-rd", "no_angle=true", "-rd", "no_pin=true",
          "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--expect")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    gds, top = os.path.abspath(args.gds), args.top
    if not os.path.exists(gds):
        sys.exit(f"wells_drc: no GDS {gds}")

    deck = os.path.join(kit_dir(), "libs.tech", "klayout", "tech", "drc", "ihp-sg13g2.drc")
    report = os.path.join(work, "wells.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run_deck(deck, gds, top, report, args.threads, os.path.join(work, "wells.log"), TABLES)

    found = markers(report)
    for rule in sorted(found):
        print(f"{rule:10s} {len(found[rule]):6d}")
    total = sum(len(boxes) for boxes in found.values())
    if args.expect:
        if not found.get(args.expect):
            print(f"WELLS CHECK PASSED where {args.expect} must mark {gds}")
            return 1
        print(f"WELLS CHECK FAILED as it must: {len(found[args.expect])} {args.expect} markers in {gds}")
        return 0
    if total:
        print(f"WELLS CHECK FAILED: {total} markers in {gds}")
        return 1
    print(f"WELLS CHECK PASSED: no marker of the well rules in {gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
