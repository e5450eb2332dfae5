#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_digest.py: MD5 of a GDS file without its time stamps
# ---------------------------------------------------------------------------
# Usage: scripts/gds_digest.py FILE.gds
# The writer stamps the library and every cell with the time it ran, so two
# runs that drew the same layout give other bytes. The dates of the BGNLIB
# and BGNSTR records are read as zeros; a file that ends inside a record, or
# has a record shorter than its header, fails.
import hashlib
import sys

BGNLIB, BGNSTR = 0x01, 0x05

if len(sys.argv) != 2:
    sys.exit("usage: gds_digest.py FILE.gds")
with open(sys.argv[1], "rb") as gds:
    data = bytearray(gds.read())
offset = 0
stamps = 0
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"gds_digest: {sys.argv[1]} ends inside a record header at byte {offset}")
    length = int.from_bytes(data[offset:offset + 2], "big")
    record = data[offset + 2]
    if length < 4 or offset + length > len(data):
        sys.exit(f"gds_digest: {sys.argv[1]} has a bad record length {length} at byte {offset}")
    if record in (BGNLIB, BGNSTR):
        data[offset + 4:offset + length] = bytes(length - 4)
        stamps += 1
    offset += length
if stamps == 0:
    sys.exit(f"gds_digest: {sys.argv[1]} has no library or cell record")
print(hashlib.md5(data).hexdigest())
