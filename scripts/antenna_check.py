#!/usr/bin/env python3
# ============================================================================
# antenna_check.py : strict KLayout antenna check of a GDS
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

# A marker may stand up to 1.1 times its rule's limit (220 against the
# metal limit of 200). Markers that carry no ratio never stand.
ALLOWED_FACTOR = 1.1

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck sets a net's diode flag if any layer reaches a diode, so a
# driver that only a higher metal joins protects the lower metals too. Each
# edit below must match exactly once, and a changed deck stops the check.
# The flag is forced to 0, and each layer's share of the ratio counts only
# while no diode is joined up to that layer.
DECK_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

# Each marker carries its net's ratios as tagged values, so the deck keeps
# the kit's limits and the allowance above is applied to the report.
RATIO_TAGS = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1",
    "Ant.d_Via2": "sum_v1_v2",
    "Ant.d_Via3": "sum_v1_v3",
    "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1",
    "Ant.d_TopVia2": "sum_v1_tv2",
}
RATIO_TAGS.update({rule.replace("Ant.b", "Ant.e").replace("Ant.d", "Ant.f"): tag
                   for rule, tag in list(RATIO_TAGS.items())})

SHARE_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
              "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

EXPECTED_RULES = set(RATIO_TAGS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}


class CheckError(Exception):
    pass


def derive_deck(kit_deck, strict_deck):
    text = open(kit_deck).read()
    for pattern, replacement in DECK_EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise CheckError(f"{kit_deck}: '{pattern}' matched {count} times, expected once")

    # The derived deck lies outside the kit, so its JSON rule values are
    # found through the kit's folder.
    text, count = re.subn(r"^ *script_dir = .*$",
                          f"  script_dir = '{os.path.dirname(kit_deck)}'", text, flags=re.M)
    if count != 1:
        raise CheckError(f"{kit_deck}: script_dir matched {count} times, expected once")

    with open(strict_deck, "w") as deck:
        deck.write(text)


def run_klayout(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={threads}"]
    print(" ".join(command), flush=True)
    with open(log + ".stdout", "w") as stdout:
        try:
            result = subprocess.run(command, stdout=stdout, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout did not finish within {timeout} s")
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode}, see {log}.stdout")


ROTATIONS = {
    "r0": lambda x, y: (x, y), "r90": lambda x, y: (-y, x),
    "r180": lambda x, y: (-x, -y), "r270": lambda x, y: (y, -x),
    "m0": lambda x, y: (x, -y), "m45": lambda x, y: (y, x),
    "m90": lambda x, y: (-x, y), "m135": lambda x, y: (-y, -x),
}


def placements(root):
    """Transformation of each report cell into the top, through its first reference."""
    parents = {}
    for cell in root.iterfind("cells/cell"):
        reference = cell.find("references/ref")
        if reference is None:
            continue
        trans = reference.findtext("trans", "")
        match = re.fullmatch(r"(r0|r90|r180|r270|m0|m45|m90|m135) \*1 (-?[\d.]+),(-?[\d.]+)", trans.strip())
        if not match:
            raise CheckError(f"cell {cell.findtext('name')} is placed by '{trans}', which is not understood")
        parents[cell.findtext("name")] = (reference.findtext("parent"), ROTATIONS[match.group(1)],
                                          float(match.group(2)), float(match.group(3)))

    def transform(name, x, y):
        while name in parents:
            name, rotate, dx, dy = parents[name]
            x, y = rotate(x, y)
            x, y = x + dx, y + dy
        return x, y

    return parents, transform


def read_markers(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{report} is no report database")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description", ""))
        limits[name] = float(match.group(1)) if match else None
    missing = EXPECTED_RULES - set(limits)
    if missing:
        raise CheckError(f"{report} lacks rules {', '.join(sorted(missing))}: the deck did not finish")

    parents, transform = placements(root)
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        if rule not in limits:
            raise CheckError(f"{report}: marker of unknown rule {rule}")
        if cell != top and cell not in parents:
            raise CheckError(f"{report}: marker in cell {cell}, which is not placed in {top}")

        shape = None
        tags = {}
        for value in item.iterfind("values/value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                tags[tagged.group(1)] = float(tagged.group(2))
            elif shape is None and re.match(r"(polygon|box|edge-pair|edge): ", text):
                shape = text
        if shape is None:
            raise CheckError(f"{report}: marker of {rule} without a shape")

        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.split(":", 1)[1])]
        points = [transform(cell, x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        ratio = tags.get(RATIO_TAGS.get(rule, ""))
        limit = limits[rule]
        allowed = ratio is not None and limit is not None and ratio <= ALLOWED_FACTOR * limit
        markers.append({
            "rule": rule.split("_")[0],
            "layer": rule.split("_")[1] if "_" in rule else "",
            "limit": limit,
            "ratio": ratio,
            "allowed": allowed,
            "shares": tuple((tag, round(tags[tag], 6)) for tag in SHARE_TAGS if tag in tags),
            "x1": min(xs), "y1": min(ys), "x2": max(xs), "y2": max(ys),
            "cell": cell,
        })
    return markers


def summarize(markers, top, table, shown):
    if not markers:
        print("no antenna markers")
    groups = defaultdict(list)
    for marker in markers:
        groups[(marker["rule"], marker["layer"])].append(marker)

    if groups:
        print(f"{'rule':6} {'layer':10} {'limit':>8} {'markers':>8} {'failing':>8} {'worst':>9}")
    for (rule, layer), group in sorted(groups.items()):
        ratios = [m["ratio"] for m in group if m["ratio"] is not None]
        worst = f"{max(ratios):9.1f}" if ratios else f"{'-':>9}"
        failing = sum(not m["allowed"] for m in group)
        limit = f"{group[0]['limit']:8.1f}" if group[0]["limit"] is not None else f"{'-':>8}"
        print(f"{rule:6} {layer:10} {limit} {len(group):8d} {failing:8d} {worst}")

    # Markers of one net carry the same layer shares, one marker for each
    # gate and each cumulative layer. Nets are listed worst first.
    nets = defaultdict(list)
    for marker in markers:
        nets[marker["shares"] or id(marker)].append(marker)
    ordered = sorted(nets.values(), key=lambda group: (all(m["allowed"] for m in group),
                                                       -max(m["ratio"] or float("inf") for m in group)))
    if ordered:
        print()
    for number, group in enumerate(ordered, 1):
        for marker in group:
            marker["net"] = number
        if number > shown:
            continue
        spans = defaultdict(list)
        for marker in group:
            if marker["layer"] not in spans[marker["rule"]]:
                spans[marker["rule"]].append(marker["layer"])
        span = ", ".join(f"{rule} {layers[0]}" + (f"-{layers[-1]}" if len(layers) > 1 else "")
                         for rule, layers in spans.items())
        ratios = [m["ratio"] for m in group if m["ratio"] is not None]
        ratio = f"{max(ratios):9.1f}" if ratios else f"{'-':>9}"
        state = "allowed" if all(m["allowed"] for m in group) else "FAIL"
        gates = sorted({(m["x1"], m["y1"], m["x2"], m["y2"]) for m in group})
        x1, y1, x2, y2 = gates[0]
        # A marker inside a placed cell stands for every placement of it
        where = "" if group[0]["cell"] == top else f" in cell {group[0]['cell']}"
        print(f"{span:26} {state:8} ratio {ratio}  gates {len(gates):3d}  "
              f"at ({(x1 + x2) / 2:.3f}, {(y1 + y2) / 2:.3f}) um{where}")
    if len(ordered) > shown:
        print(f"... {len(ordered) - shown} more nets in {table}")

    columns = ["net", "rule", "layer", "state", "ratio", "limit", "cell", "x1", "y1", "x2", "y2"] + SHARE_TAGS
    with open(table, "w") as out:
        out.write("\t".join(columns) + "\n")
        for group in ordered:
            for marker in group:
                shares = dict(marker["shares"])
                out.write("\t".join([str(marker["net"]), marker["rule"], marker["layer"],
                                     "allowed" if marker["allowed"] else "fail",
                                     "" if marker["ratio"] is None else f"{marker['ratio']:.3f}",
                                     "" if marker["limit"] is None else f"{marker['limit']:g}",
                                     marker["cell"]]
                                    + [f"{marker[key]:.3f}" for key in ("x1", "y1", "x2", "y2")]
                                    + [f"{shares[tag]:.4f}" if tag in shares else "" for tag in SHARE_TAGS]) + "\n")
    return len([group for group in ordered if not all(m["allowed"] for m in group)])


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS with KLayout")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="aec")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--shown", type=int, default=40)
    parser.add_argument("--report", help="parse this report instead of running klayout")
    args = parser.parse_args()

    # Strict deck and run
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    report = args.report or os.path.join(args.out, "antenna.lyrdb")
    try:
        if not args.report:
            if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
                raise CheckError(f"{args.gds} is missing or empty")
            kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECK)
            if not os.path.isfile(kit_deck):
                raise CheckError(f"{kit_deck} is missing")
            strict_deck = os.path.join(args.out, "antenna_strict.drc")
            derive_deck(kit_deck, strict_deck)
            if os.path.exists(report):
                os.remove(report)
            run_klayout(strict_deck, os.path.abspath(args.gds), args.top, report,
                        os.path.join(args.out, "antenna.log"), args.threads, args.timeout)
        markers = read_markers(report, args.top)
    except CheckError as error:
        print(f"antenna check: ERROR: {error}")
        return 2

    # Summary
    failing_nets = summarize(markers, args.top, os.path.join(args.out, "antenna_markers.tsv"), args.shown)
    failing = sum(not m["allowed"] for m in markers)
    print(f"antenna check: {'FAIL' if failing else 'PASS'}: {failing} failing markers on {failing_nets} nets, "
          f"{len(markers) - failing} allowed, in {args.gds}")
    return 1 if failing else 0


# A crash must not read as the check's own failure (1), so it exits with 2
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"antenna check: ERROR: {error!r}")
        sys.exit(2)
