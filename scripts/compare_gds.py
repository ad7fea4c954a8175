#!/usr/bin/env python3
"""Compares two GDS files record by record, apart from their dates.

The GDS writer stamps the library and every structure with the time of
writing (the BGNLIB and BGNSTR records), so two streams of the same layout
differ in those bytes alone. Every other record, its type, data type and
payload, must be equal and in the same order. A file that ends inside a
record, or has a record shorter than its header, fails.
"""
import argparse
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4:
            # Some writers pad the stream after ENDLIB with zeros.
            if kind == 0 and length == 0 and not any(data[offset:]):
                return
            raise ValueError(f"{path}: record at byte {offset} is {length} bytes long")
        if offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} runs past the end")
        yield offset, kind, data[offset + 3], data[offset + 4:offset + length]
        offset += length
        if kind == ENDLIB:
            if any(data[offset:]):
                raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
            return
    raise ValueError(f"{path}: no ENDLIB record")


def compare(first, second):
    count = dated = structures = 0
    left = records(first)
    right = records(second)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a is None and b is None:
            break
        if a is None or b is None:
            shorter = first if a is None else second
            return False, f"{shorter} ends after {count} records"
        count += 1
        if a[1] != b[1] or a[2] != b[2]:
            return False, (f"record {count} differs in type: {a[1]:#04x}/{a[2]:#04x} at byte {a[0]} "
                           f"against {b[1]:#04x}/{b[2]:#04x} at byte {b[0]}")
        if a[1] in DATED:
            structures += a[1] == BGNSTR
            if len(a[3]) != 24 or len(b[3]) != 24:
                return False, f"record {count} ({DATED[a[1]]}) is not 12 date words long"
            dated += a[3] != b[3]
            continue
        if a[3] != b[3]:
            return False, f"record {count} (type {a[1]:#04x}) differs at byte {a[0]} against byte {b[0]}"
    return True, (f"{count} records equal, {structures} structures; "
                  f"{dated} date records differ and were not compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        same, message = compare(args.first, args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(("PASS " if same else "FAIL ") + message)
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
