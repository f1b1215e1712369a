#!/usr/bin/env python3
"""Compare two GDS files record by record, ignoring the dates of BGNLIB and BGNSTR."""
import struct
import sys


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    result = []
    offset = 0
    while offset < len(data):
        (length,) = struct.unpack(">H", data[offset:offset + 2])
        if length == 0:
            break
        kind = data[offset + 2]
        body = data[offset + 4:offset + length]
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: dates only
            body = b""
        result.append((kind, body))
        offset += length
    return result


first = records(sys.argv[1])
second = records(sys.argv[2])
if first != second:
    print(f"gds: {len(first)} and {len(second)} records, DIFFERENT")
    sys.exit(1)
print(f"gds: {len(first)} records, equal apart from dates")
