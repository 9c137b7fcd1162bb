#!/usr/bin/env python3
# Clear the dates in a GDS file, so that a layout streamed twice from the same
# database has the same bytes and the same digest.
#
# GDSII stores a modification and an access date in the library header (BGNLIB)
# and in each structure (BGNSTR). This script sets all of them to zero in place
# and leaves every other record as it is; a file whose dates are already clear is
# not written, so that its time stays. It stops with an error on a file whose
# records do not end in ENDLIB.

import argparse
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_RECORD = 4 + 12 * 2  # header and twelve 2-byte integers


def clear_dates(data):
    """Zero the dates of every BGNLIB and BGNSTR record; return how many were not zero."""
    position = 0
    cleared = 0
    end = len(data)
    while position + 4 <= end:
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > end:
            raise ValueError(f"record at byte {position} has length {length}")
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_RECORD:
                raise ValueError(f"date record at byte {position} has length {length}")
            if any(data[position + 4:position + length]):
                data[position + 4:position + length] = bytes(length - 4)
                cleared += 1
        elif kind == ENDLIB:
            return cleared
        position += length
    raise ValueError("the file ends before ENDLIB")


def main():
    parser = argparse.ArgumentParser(description="Clear the dates in GDS files in place")
    parser.add_argument("gds", type=Path, nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        data = bytearray(path.read_bytes())
        try:
            cleared = clear_dates(data)
        except ValueError as error:
            print(f"gds_stamp: FAIL {path}: {error}", flush=True)
            return 1
        if cleared:
            path.write_bytes(data)
        print(f"gds_stamp: {path}: {cleared} dates cleared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
