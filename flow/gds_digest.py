#!/usr/bin/env python3
"""SHA-256 of a GDS file with its write dates left out (BGNLIB and BGNSTR stamps zeroed)."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_digest: {path}: bad record at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        offset += length
        if kind == 0x0400:
            break
    if offset == 0:
        raise SystemExit(f"gds_digest: {path}: no records")
    return sha.hexdigest()


for path in sys.argv[1:]:
    print(f"{digest(path)}  {path}")
