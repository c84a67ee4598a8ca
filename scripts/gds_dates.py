#!/usr/bin/env python3
# ==============================================================================
# gds_dates.py    Fixed dates in a GDS stream
# ==============================================================================

"""Writes zeros into the modification and access dates of the library and of
every structure of a GDS file, in place, so that two builds of one layout give
the same bytes. Any record that cannot be walked stops the script with an
error and leaves the file as it was."""

import os
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES_LENGTH = 28


def fix_dates(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    if len(data) < 4 or int.from_bytes(data[2:4], "big") != HEADER:
        raise ValueError(f"{path}: no GDS header record")
    position = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != DATES_LENGTH:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + DATES_LENGTH] = bytes(DATES_LENGTH - 4)
            dated += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    # A stream may be padded with zeros after its last record.
    if not ended or any(data[position:]):
        raise ValueError(f"{path}: no end of library, or data after it")
    if dated < 2:
        raise ValueError(f"{path}: only {dated} dated records")
    temporary = path + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)
    return dated


def main():
    if len(sys.argv) < 2:
        print("usage: gds_dates.py FILE.gds ...", file=sys.stderr)
        return 2
    for path in sys.argv[1:]:
        try:
            dated = fix_dates(path)
        except (OSError, ValueError) as error:
            print(f"gds_dates: {error}", file=sys.stderr)
            return 1
        print(f"{path}: dates of {dated} records set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
