#!/usr/bin/env python3
# =====================================================================
# gds_compare.py
# Compares two GDS files record by record, leaving out time stamps
# =====================================================================
#
# A GDS file records when its library and each structure were written
# (BGNLIB and BGNSTR carry twelve date fields), so two streams of one
# layout differ in those bytes alone. This script walks both files'
# records and reports the first difference anywhere else. It exits 0
# when the files are equal but for the time stamps, and 1 otherwise, or
# when a file cannot be read to its ENDLIB record. Used for the clean run
# of release 1.0 (runs/release_1_0.rst, section 7).

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            body = b""
        yield offset, kind, body
        if kind == ENDLIB:
            return
        offset += length
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds")
        return 2
    first, second = sys.argv[1:]
    count = 0
    try:
        pairs = zip(records(first), records(second))
        for (offset_a, kind_a, body_a), (offset_b, kind_b, body_b) in pairs:
            count += 1
            if kind_a != kind_b or body_a != body_b:
                print(f"gds compare: FAIL, record {count} differs "
                      f"(byte {offset_a} of {first}, byte {offset_b} of {second})")
                return 1
        # Both must end together: read each to its end again
        total_a = sum(1 for _ in records(first))
        total_b = sum(1 for _ in records(second))
    except (OSError, ValueError) as error:
        print(f"gds compare: FAIL, {error}")
        return 1
    if total_a != total_b:
        print(f"gds compare: FAIL, {total_a} records against {total_b}")
        return 1
    print(f"gds compare: PASS, {total_a} records equal but for time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
