import argparse
import hashlib
import struct
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="MD5 checksums of the final database, GDS, netlist and views")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

BGNLIB = 0x0102
BGNSTR = 0x0502


# A GDS stream carries its write time in every BGNLIB and BGNSTR record, so its checksum is also given with
# those dates set to zero, which two writes of the same layout share.
def gds_without_dates(data):
    copy = bytearray(data)
    position = 0
    while position + 4 <= len(copy):
        length, kind = struct.unpack_from(">HH", copy, position)
        if length < 4:
            sys.exit(f"FAIL: unreadable GDS record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"FAIL: a date record of {length} bytes at byte {position}")
            copy[position + 4:position + 28] = bytes(24)
        position += length
        if kind == 0x0400:
            break
    else:
        sys.exit("FAIL: the GDS stream has no ENDLIB record")
    return bytes(copy)


for name in arguments.files:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"FAIL: {path} not found")
    data = path.read_bytes()
    print(f"{hashlib.md5(data).hexdigest()}  {path}")
    if path.suffix == ".gds":
        print(f"{hashlib.md5(gds_without_dates(data)).hexdigest()}  {path} (dates set to zero)")
