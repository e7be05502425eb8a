#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py : compare the port arcs of two Liberty views
# ============================================================================
"""Usage: liberty_arcs.py OLD.lib NEW.lib

Each arc (pin, related pin, timing type) is taken at the largest entry of
its tables, rise and fall together, and the change from OLD to NEW is
summed up per kind with its median and range. The clock tree paths of the
clock pins are printed as ranges of their rise tables."""

import re
import statistics
import sys

KINDS = {
    "clock to output": "rising_edge",
    "setup": "setup_rising",
    "hold": "hold_rising",
}


def pin_blocks(text):
    starts = [m for m in re.finditer(r'\n    pin\("([^"]+)"\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def tables(block):
    for kind, values in re.findall(
            r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{\s*values\(([^;]*)\);',
            block, re.S):
        numbers = [float(x) for x in re.findall(r'-?[0-9.]+(?:[eE]-?\d+)?', values)]
        if not numbers:
            raise SystemExit(f"unparsed table values: {values[:60]}")
        yield kind, numbers


def read_view(path):
    text = open(path).read()
    arcs, trees = {}, {}
    for pin, block in pin_blocks(text):
        for timing in re.findall(r'timing\(\)\s*\{(.*?)\n      \}', block, re.S):
            timing_type = re.search(r'timing_type : (\w+)', timing)
            related = re.search(r'related_pin : "?([\w\[\]]+)', timing)
            if not timing_type:
                raise SystemExit(f"{path}: arc of pin {pin} without a timing type")
            found = dict(tables(timing))
            if timing_type.group(1).endswith("clock_tree_path"):
                trees[(pin, timing_type.group(1))] = found["cell_rise"]
                continue
            if not related or not found:
                continue
            key = (pin, related.group(1), timing_type.group(1))
            arcs[key] = max(max(v) for v in found.values())
    if not arcs:
        raise SystemExit(f"{path}: no arcs read")
    return arcs, trees


old_arcs, old_trees = read_view(sys.argv[1])
new_arcs, new_trees = read_view(sys.argv[2])

unmatched = set(old_arcs) ^ set(new_arcs)
print(f"arcs: {len(old_arcs)} and {len(new_arcs)}, {len(unmatched)} in one view only")

for label, timing_type in KINDS.items():
    changes = [new_arcs[k] - old_arcs[k] for k in old_arcs
               if k in new_arcs and k[2] == timing_type]
    if not changes:
        raise SystemExit(f"no {label} arcs in both views")
    print(f"{label:16s} {len(changes):4d} arcs  median {statistics.median(changes):+.3f}  "
          f"range {min(changes):+.3f} to {max(changes):+.3f} ns")

for (pin, timing_type), values in sorted(new_trees.items()):
    old = old_trees.get((pin, timing_type))
    old_text = f"{old[0]:.3f} to {old[-1]:.3f}" if old else "none"
    print(f"{pin:8s} {timing_type:20s} old {old_text}  new {values[0]:.3f} to {values[-1]:.3f} ns")

