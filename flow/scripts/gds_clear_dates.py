#!/usr/bin/env python3
# GDS date clearing

# The stream writer stamps the library and every structure with the time of writing, so no two
# streams of one layout have the same bytes. This sets those fields to zero, as KLayout does
# when it writes without time stamps, and leaves every other byte as it was.
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

path = sys.argv[1]
data = bytearray(open(path, "rb").read())
position = 0
cleared = 0
ended = False
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"gds_clear_dates: ERROR {path}: record header cut short at byte {position}")
    length, record = struct.unpack_from(">HB", data, position)
    if length < 4 or position + length > len(data):
        sys.exit(f"gds_clear_dates: ERROR {path}: record of {length} bytes at byte {position} does not fit")
    if record in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"gds_clear_dates: ERROR {path}: date record of {length} bytes at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if record == ENDLIB:
        ended = True
        break
if not ended or cleared == 0:
    sys.exit(f"gds_clear_dates: ERROR {path}: no ENDLIB record or no date record found")

# Write through a temporary file, so that a stopped run leaves no half-written stream
open(path + ".new", "wb").write(data)
os.replace(path + ".new", path)
print(f"gds_clear_dates: {path}: {cleared} dates cleared")
