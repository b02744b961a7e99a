#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out the dates.

Usage: compare_gds.py A.gds B.gds

GDSII stamps the library (BGNLIB) and every structure (BGNSTR) with the
time it was written, so two writes of one layout differ in those bytes.
This walks both streams record by record and compares every record in
full, except the twelve date words of BGNLIB and BGNSTR, whose presence
and length are still compared. It prints the count of records and of
date records, and exits 0 only when nothing else differs. A stream that
ends inside a record, or has no ENDLIB, fails.
"""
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
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset} does not fit")
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    first, second = sys.argv[1:]
    total = dated = 0
    differences = []
    try:
        pairs = zip(records(first), records(second))
        for (offset_a, kind_a, rec_a), (offset_b, kind_b, rec_b) in pairs:
            total += 1
            if kind_a != kind_b or len(rec_a) != len(rec_b):
                differences.append(f"record {total} at byte {offset_a}/{offset_b}: kind or length differs")
            elif kind_a in (BGNLIB, BGNSTR):
                dated += 1
                if rec_a[:4] != rec_b[:4] or len(rec_a) != 28:
                    differences.append(f"record {total} at byte {offset_a}: date record of length {len(rec_a)}")
            elif rec_a != rec_b:
                differences.append(f"record {total} at byte {offset_a}: kind 0x{kind_a:02x} differs")
            if len(differences) >= 10:
                break
        tail_a = sum(1 for _ in records(first))
        tail_b = sum(1 for _ in records(second))
    except ValueError as error:
        print(f"compare_gds: FAIL, {error}")
        return 1
    if tail_a != tail_b:
        differences.append(f"record counts differ: {tail_a} and {tail_b}")
    if differences:
        print(f"compare_gds: FAIL, {len(differences)} differences (first ten at most):")
        for line in differences:
            print(f"  {line}")
        return 1
    print(f"compare_gds: EQUAL, {total} records, {dated} of them dated BGNLIB or BGNSTR"
          " records whose dates were not compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
