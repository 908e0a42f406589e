#!/usr/bin/env python3
"""Set the dates in a GDS file's library and structure headers to zero.

The stream writer stamps BGNLIB and each BGNSTR with the time of writing, so
two builds of one layout differ in these bytes alone. With the dates zeroed
(as KLayout writes them when told to leave timestamps out), a rebuild gives
the same file, and a sign-off run on one build holds for the next. The file
is rewritten in place; nothing but the date fields changes. It stops on a
record that runs past the end of the file or a file without ENDLIB.
"""

import argparse
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def zero_dates(data):
    out = bytearray(data)
    offset = 0
    changed = 0
    while offset < len(out):
        if offset + 4 > len(out):
            raise ValueError(f"truncated record header at byte {offset}")
        length, kind, _ = struct.unpack_from(">HBB", out, offset)
        if length < 4 or offset + length > len(out):
            raise ValueError(f"record of {length} bytes at byte {offset} runs past the file")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {offset}, 28 expected")
            if any(out[offset + 4:offset + 28]):
                out[offset + 4:offset + 28] = bytes(24)
                changed += 1
        if kind == ENDLIB:
            return bytes(out), changed
        offset += length
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    args = parser.parse_args()
    try:
        data, changed = zero_dates(args.gds.read_bytes())
    except ValueError as error:
        print(f"gds dates: {args.gds}: {error}", file=sys.stderr)
        return 1
    args.gds.write_bytes(data)
    print(f"gds dates: {args.gds}: {changed} header dates set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
