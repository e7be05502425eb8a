#!/usr/bin/env python3
"""Run the kit's DRC decks on the block's macro arrangements, alone and side by side.

The floorplan places two 512x64 strips of neighbouring columns side by side
along their long edges and a 256x32 delay line under the north tier,
straddling the column boundary. This script builds small layouts from the
kit's own macro GDS, read at run time from the kit, with the instances
turned and placed as the floorplan turns and places them:

  strip, line
           each master by itself, so that any marker lies in that macro's
           own drawing
  abutted  the two strips touching, the line's top edge on the strips'
           bottom edge (the floorplan up to layout r17)
  apart    the same with the gaps given on the command line (the
           floorplan's strip and line gaps)

It runs the kit's main deck (ihp-sg13g2.drc, deep mode, its main table)
on each layout, and with --maximal also the kit's maximal deck
(sg13g2_maximal.drc, flat; about 20 minutes a layout), and counts the
markers by rule. The arranged layout holds two strips and one line, so
the markers that the masters bring of their own are twice the strip's
count and once the line's; any marker beyond those comes from where the
macros meet. It also measures, for each master, how far each drawn layer
stands inside the outline (prBoundary) on every edge.

The check fails when the 'apart' layout has a marker beyond the masters'
own, or when a deck does not run or its report cannot be read. With
--expect-markers it fails unless such markers are found (the failing
case: the abutted layout must show them).

usage: macro_gap_drc.py --case apart|abutted --strip-gap UM --line-gap UM
                        --work DIR [--expect-markers] [--maximal] [--threads N]
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

STRIP = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LINE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
BOUNDARY = (189, 4)

LAYER_NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1",
    (10, 0): "Metal2", (14, 0): "pSD", (16, 0): "DigiBnd", (19, 0): "Via1",
    (25, 0): "SRAM", (29, 0): "Via2", (30, 0): "Metal3", (31, 0): "NWell",
    (49, 0): "Via3", (50, 0): "Metal4",
}


def kit_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("macro_gap_drc: PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2")


def outline(layout, cell):
    """The master's outline: its prBoundary box, in microns."""
    index = layout.find_layer(*BOUNDARY)
    if index is None:
        sys.exit(f"macro_gap_drc: {cell.name} has no prBoundary")
    return db.Region(cell.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)


def edge_distances(layout, cell):
    """Distance from the outline to the nearest drawn shape of each layer."""
    box = outline(layout, cell)
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in LAYER_NAMES:
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        if region.is_empty():
            continue
        b = region.bbox().to_dtype(layout.dbu)
        rows.append((LAYER_NAMES[key], b.left - box.left, b.bottom - box.bottom,
                     box.right - b.right, box.top - b.top))
    return box, sorted(rows)


def build(case, strip_gap, line_gap, path):
    """Write the test layout of one case; returns its top cell name."""
    kit = kit_dir()
    layout = db.Layout()
    layout.dbu = 0.001
    for name in (STRIP, LINE):
        layout.read(os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds"))
    top = layout.create_cell("macro_gap_" + case)
    strip = layout.cell(STRIP)
    line = layout.cell(LINE)
    sbox = outline(layout, strip)
    lbox = outline(layout, line)

    def place(cell, box, rotation, x, y):
        # Turn the master, then move its turned outline's lower left corner
        # to (x, y), as a DEF placement does
        turn = db.DCplxTrans(1.0, rotation, False, 0, 0)
        turned = box.transformed(turn)
        move = db.DCplxTrans(1.0, 0, False, x - turned.left, y - turned.bottom)
        top.insert(db.DCellInstArray(cell.cell_index(), move * turn))
        return (move * turn) * box

    strip_w = sbox.height()   # turned: the LEF's height is the strip's width
    if case == "strip":
        place(strip, sbox, 270, 0.0, 0.0)
        return top.name, layout, path
    if case == "line":
        place(line, lbox, 0, 0.0, 0.0)
        return top.name, layout, path
    gap = 0.0 if case == "abutted" else strip_gap
    below = 0.0 if case == "abutted" else line_gap
    # East strip of a column (R270) west of the boundary at x = 0, the next
    # column's west strip (R90) east of it, both from the north tier's
    # bottom edge at y = 0; the line centred on the boundary below
    place(strip, sbox, 270, -gap / 2 - strip_w, 0.0)
    place(strip, sbox, 90, gap / 2, 0.0)
    place(line, lbox, 0, -lbox.width() / 2, -below - lbox.height())
    return top.name, layout, path


def run_deck(deck, gds, top, report, threads, log, extra):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"topcell={top}", "-rd", f"top_cell={top}", "-rd", f"thr={threads}",
               "-rd", f"threads={threads}", "-rd", "log=/dev/null"] + extra
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"macro_gap_drc: {os.path.basename(deck)} stopped with {done.returncode}; see {log}")
    if not os.path.exists(report):
        sys.exit(f"macro_gap_drc: {os.path.basename(deck)} wrote no report; see {log}")


def markers(report):
    """Markers by rule, each with its box {x0 y0 x1 y1}."""
    found = collections.defaultdict(list)
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        return found
    for item in items.iter("item"):
        category = item.find("category").text.strip("'")
        for value in item.iter("value"):
            text = value.text or ""
            if ":" not in text:
                sys.exit(f"macro_gap_drc: marker of {category} without a shape in {report}: {text!r}")
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
            if len(numbers) < 2:
                sys.exit(f"macro_gap_drc: marker of {category} not read in {report}: {text!r}")
            xs, ys = numbers[0::2], numbers[1::2]
            found[category].append((min(xs), min(ys), max(xs), max(ys)))
    return found


def check(case, strip_gap, line_gap, work, threads, maximal):
    # The decks resolve a relative report path from elsewhere
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    decks = os.path.join(kit_dir(), "libs.tech", "klayout", "tech", "drc")
    runs = {"main": (os.path.join(decks, "ihp-sg13g2.drc"), ["-rd", "run_mode=deep"])}
    if maximal:
        runs["maximal"] = (os.path.join(decks, "rule_decks", "sg13g2_maximal.drc"), ["-rd", "run_mode=flat"])
    counts = {}
    for name in ("strip", "line", case):
        top, layout, _ = build(name, strip_gap, line_gap, None)
        gds = os.path.join(work, f"{name}.gds")
        layout.write(gds)
        counts[name] = {}
        for deck_name, (deck, extra) in runs.items():
            report = os.path.join(work, f"{name}_{deck_name}.lyrdb")
            if os.path.exists(report):
                os.remove(report)
            run_deck(deck, gds, top, report, threads, os.path.join(work, f"{name}_{deck_name}.log"), extra)
            for rule, boxes in markers(report).items():
                counts[name][rule] = counts[name].get(rule, []) + boxes
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["apart", "abutted"], required=True)
    parser.add_argument("--strip-gap", type=float, required=True)
    parser.add_argument("--line-gap", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--expect-markers", action="store_true")
    parser.add_argument("--maximal", action="store_true")
    args = parser.parse_args()

    kit = kit_dir()
    for name in (STRIP, LINE):
        layout = db.Layout()
        layout.read(os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds"))
        box, rows = edge_distances(layout, layout.cell(name))
        print(f"{name}: outline {box.width():.3f} x {box.height():.3f} um; "
              "drawn layer to outline, master's frame (W S E N, um):")
        for layer, w, s, e, n in rows:
            print(f"  {layer:<8} {w:8.3f} {s:8.3f} {e:8.3f} {n:8.3f}")

    counts = check(args.case, args.strip_gap, args.line_gap, args.work, args.threads, args.maximal)
    strip, line, placed = counts["strip"], counts["line"], counts[args.case]
    gaps = (args.strip_gap, args.line_gap) if args.case == "apart" else (0.0, 0.0)
    print(f"case {args.case}: strip gap {gaps[0]:.3f} um, line gap {gaps[1]:.3f} um "
          f"(decks: {'main, maximal' if args.maximal else 'main'})")
    new = {}
    print(f"  {'rule':<20} {'strip':>6} {'line':>6} {'own':>6} {args.case:>8}")
    for rule in sorted(set(strip) | set(line) | set(placed)):
        own = 2 * len(strip.get(rule, [])) + len(line.get(rule, []))
        found = len(placed.get(rule, []))
        print(f"  {rule:<20} {len(strip.get(rule, [])):6d} {len(line.get(rule, [])):6d} {own:6d} {found:8d}")
        if found > own:
            new[rule] = found - own
    if args.expect_markers:
        if not new:
            print(f"FAIL: the {args.case} layout shows no marker where the macros meet")
            return 1
        print(f"the {args.case} layout shows markers where the macros meet: "
              + ", ".join(f"{r} {n}" for r, n in sorted(new.items())))
        return 0
    if new:
        print(f"FAIL: markers where the macros meet: " + ", ".join(f"{r} {n}" for r, n in sorted(new.items())))
        return 1
    print(f"PASS: no marker where the macros meet at the {args.case} gaps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
