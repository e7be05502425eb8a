#!/usr/bin/env python3
"""Compare two GDSII files record by record, leaving out only the time stamps.

The layout flow stamps the library (BGNLIB) and every structure (BGNSTR)
with the time of streaming, so two streams of the same layout differ in
those dates and nowhere else. This script walks both files' records and
requires every record to be equal, the payload of BGNLIB and BGNSTR
(twelve 2-byte date fields each) aside. It prints the number of records
and of time stamps it passed over, and exits 1 at the first other
difference, or on a file that does not parse as GDSII.

usage: gds_same.py A.gds B.gds
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut off at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {at} does not fit")
        kind = data[at + 2]
        yield at, kind, data[at:at + length]
        at += length
        if kind == ENDLIB:
            # The rest is padding to a block boundary
            if any(data[at:]):
                raise ValueError(f"{path}: data after ENDLIB at byte {at}")
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    a_path, b_path = sys.argv[1:]
    count = stamps = 0
    try:
        for (a_at, a_kind, a), (b_at, b_kind, b) in zip_longest(records(a_path), records(b_path)):
            count += 1
            if a_kind is None or b_kind is None:
                print(f"DIFFER: {a_path if a_kind is None else b_path} ends at record {count}, the other goes on")
                return 1
            if a_kind != b_kind or len(a) != len(b):
                print(f"DIFFER at record {count}: {a_path} byte {a_at} type {a_kind:#04x} length {len(a)}, "
                      f"{b_path} byte {b_at} type {b_kind:#04x} length {len(b)}")
                return 1
            if a_kind in (BGNLIB, BGNSTR):
                if len(a) != 28:
                    print(f"DIFFER: record {count} ({a_kind:#04x}) has length {len(a)}, not 28")
                    return 1
                stamps += a[4:] != b[4:]
                continue
            if a != b:
                print(f"DIFFER at record {count}: {a_path} byte {a_at}, {b_path} byte {b_at}, type {a_kind:#04x}")
                return 1
    except ValueError as error:
        print(f"NOT READ: {error}")
        return 1
    print(f"SAME: {count} records equal; {stamps} time stamps differ (BGNLIB, BGNSTR)")
    return 0


def zip_longest(a, b):
    end = (None, None, b"")
    a, b = iter(a), iter(b)
    while True:
        x, y = next(a, end), next(b, end)
        if x is end and y is end:
            return
        yield x, y


if __name__ == "__main__":
    sys.exit(main())
