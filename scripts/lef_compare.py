#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : outline and pins of two block abstracts compared
# ============================================================================

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# A block head stands alone on its line. Every other statement runs to its
# semicolon, over several lines if need be.
BLOCKS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA")


def statements(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    statement = []
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if not statement and words[0] in BLOCKS and ";" not in words:
            yield words
            continue
        statement += words
        if statement[-1] == ";":
            yield statement
            statement = []
    if statement:
        raise Unreadable(f"{path}: the file ends inside '{' '.join(statement[:6])}'")


def number(path, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise Unreadable(f"{path}: '{word}' is not a number")


def read_lef(path):
    macros = {}
    macro = pin = None
    layer = None
    in_port = in_obs = False

    for words in statements(path):
        key = words[0]
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue

        if in_port:
            if words == ["END"]:
                in_port = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = words[1:-1]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{path}: pin {pin['name']} has a RECT that is not four numbers on a layer")
                x0, y0, x1, y1 = (number(path, value) for value in values)
                pin["shapes"][(layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))] += 1
            elif key in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: pin {pin['name']} has a {key}, which this comparison does not read")
            continue

        if pin is not None:
            if words == ["END", pin["name"]]:
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = " ".join(words[1:-1])
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
                layer = None
            continue

        if macro is not None:
            if words == ["END", macro["name"]]:
                macro = None
            elif key == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise Unreadable(f"{path}: MACRO {macro['name']} has a SIZE that is not 'W BY H'")
                macro["size"] = (number(path, words[1]), number(path, words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (number(path, words[1]), number(path, words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": Counter()}
                if words[1] in macro["pins"]:
                    raise Unreadable(f"{path}: MACRO {macro['name']} has pin {words[1]} twice")
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            continue

        if key == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
            macros[words[1]] = macro

    if macro is not None or pin is not None:
        raise Unreadable(f"{path}: MACRO or PIN without its END")
    if not macros:
        raise Unreadable(f"{path} holds no MACRO")
    for name, found in macros.items():
        if found["size"] is None:
            raise Unreadable(f"{path}: MACRO {name} has no SIZE")
    return macros


# ----------------------------------------------------------------------------
# Comparing
# ----------------------------------------------------------------------------

def rect(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({x0} {y0}) ({x1} {y1})"


def compare(first, second):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append(f"MACRO {name}: only in the first")
            continue
        if name not in first:
            differences.append(f"MACRO {name}: only in the second")
            continue
        a, b = first[name], second[name]
        for key, joint in (("size", " BY "), ("origin", " ")):
            if a[key] != b[key]:
                differences.append(f"MACRO {name}: {key.upper()} {joint.join(map(str, a[key]))} against "
                                   f"{joint.join(map(str, b[key]))}")
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in b["pins"]:
                differences.append(f"PIN {pin}: only in the first")
                continue
            if pin not in a["pins"]:
                differences.append(f"PIN {pin}: only in the second")
                continue
            pa, pb = a["pins"][pin], b["pins"][pin]
            for key in ("direction", "use"):
                if pa[key] != pb[key]:
                    differences.append(f"PIN {pin}: {key.upper()} {pa[key]} against {pb[key]}")
            for shape in sorted((pa["shapes"] - pb["shapes"]).elements()):
                differences.append(f"PIN {pin}: {rect(shape)} only in the first")
            for shape in sorted((pb["shapes"] - pa["shapes"]).elements()):
                differences.append(f"PIN {pin}: {rect(shape)} only in the second")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    try:
        first = read_lef(args.first)
        second = read_lef(args.second)
    except Unreadable as error:
        print(f"LEF COMPARE ERROR: {error}")
        return 2

    differences = compare(first, second)
    for line in differences:
        print(line)
    pins = sum(len(macro["pins"]) for macro in first.values())
    shapes = sum(sum(pin["shapes"].values()) for macro in first.values() for pin in macro["pins"].values())
    if differences:
        print(f"LEF COMPARE FAILED: {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        return 1
    print(f"LEF COMPARE PASSED: {len(first)} macro, {pins} pins, {shapes} pin rectangles equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
