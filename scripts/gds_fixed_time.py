#!/usr/bin/env python3
"""Set every time stamp of a GDS file to one fixed date, so that a rebuilt layout is byte-equal."""

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--date", default="2000-01-01", help="year-month-day written as both times")
    args = parser.parse_args()
    year, month, day = (int(part) for part in args.date.split("-"))
    stamp = struct.pack(">12h", year, month, day, 0, 0, 0, year, month, day, 0, 0, 0)

    with open(args.gds, "rb") as handle:
        data = bytearray(handle.read())

    # Walk the records and overwrite the dates of the library and of each structure
    offset = 0
    stamped = 0
    ended = False
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_fixed_time: FAIL, bad record at byte {offset} of {args.gds}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_fixed_time: FAIL, date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = stamp
            stamped += 1
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not ended or not stamped:
        sys.exit(f"gds_fixed_time: FAIL, {args.gds} has no library end or no date records")

    with open(args.gds, "wb") as handle:
        handle.write(data)
    print(f"gds_fixed_time: {stamped} date records of {args.gds} set to {args.date}")


if __name__ == "__main__":
    main()
