#!/usr/bin/env python3
# ============================================================================
# fixed_gds_date.py : fixed library and cell dates in a GDS
# ============================================================================

import os
import struct
import sys

# record types
HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

# KLayout writes the time of the run into BGNLIB and into every BGNSTR, so two
# builds of one database differ. The dates are set to zero, as KLayout writes
# them with its timestamps off.
DATE_LENGTH = 4 + 12 * 2


def fix_dates(data):
    if len(data) < 4 or data[2] != HEADER:
        raise ValueError("no GDS HEADER record")
    position = 0
    fixed = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"broken record at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != DATE_LENGTH:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(length - 4)
            fixed += 1
        position += length
        if record == ENDLIB:
            return fixed
    raise ValueError("no ENDLIB record")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: fixed_gds_date.py GDS...")
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            sys.exit(f"fixed_gds_date: FAIL {path} is missing")
        with open(path, "rb") as handle:
            data = bytearray(handle.read())
        try:
            fixed = fix_dates(data)
        except ValueError as error:
            sys.exit(f"fixed_gds_date: FAIL {path}: {error}")
        if fixed == 0:
            sys.exit(f"fixed_gds_date: FAIL {path} holds no BGNLIB or BGNSTR")

        # The copy is written beside the file and then renamed, so that an
        # interrupted run leaves the old GDS whole.
        temporary = path + ".dated"
        with open(temporary, "wb") as handle:
            handle.write(data)
        os.replace(temporary, path)
        print(f"fixed_gds_date: {path} has {fixed} dates set to zero")


if __name__ == "__main__":
    main()
