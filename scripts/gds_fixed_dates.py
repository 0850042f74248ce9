#!/usr/bin/env python3
"""Sets every date of a GDSII stream to one fixed value, in place.

The stream writer stamps the library (BGNLIB) and each structure (BGNSTR) with the time of
writing, so two builds of the same layout differ in those bytes alone. The sign-off run finds
a tile's verdict by the hash of its GDS and the hand-off manifest lists each file's hash, so the
dates are fixed to 2000-01-01 00:00:00 and a rebuild gives the same file.

Only the 24 date bytes of those records change. The record walk fails on a stream that does
not end with ENDLIB or holds a record shorter than its header, and the file is then left as
it was.

Usage: gds_fixed_dates.py FILE.gds
"""
import mmap
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(path):
    """Returns the number of records whose dates were set."""
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        try:
            size = len(data)
            places = []
            offset = 0
            ended = False
            while offset + 4 <= size:
                length, kind = struct.unpack_from(">HB", data, offset)
                if length < 4 or offset + length > size:
                    raise ValueError(f"record of length {length} at byte {offset} of {size}")
                if kind in (BGNLIB, BGNSTR):
                    if length != 28:
                        raise ValueError(f"date record of length {length} at byte {offset}")
                    places.append(offset + 4)
                if kind == ENDLIB:
                    ended = True
                    break
                offset += length
            if not ended:
                raise ValueError("no ENDLIB record")
            if not places:
                raise ValueError("no BGNLIB or BGNSTR record")
            for place in places:
                data[place:place + 24] = DATE
            data.flush()
            return len(places)
        finally:
            data.close()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_fixed_dates.py FILE.gds")
    try:
        count = fix_dates(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"gds_fixed_dates: {sys.argv[1]}: {error}")
    print(f"gds_fixed_dates: {sys.argv[1]}: {count} records dated 2000-01-01")


if __name__ == "__main__":
    main()
