#!/usr/bin/env python3
import hashlib
import struct
import sys

# BGNLIB and BGNSTR hold the dates of writing, which differ between runs of
# the same layout, so they are zeroed before hashing
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = bytearray(open(path, 'rb').read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f'{path}: record header cut off at byte {offset}')
        length, record = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f'{path}: bad record length {length} at byte {offset}')
        if record in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return hashlib.sha256(data).hexdigest()


for path in sys.argv[1:]:
    print(digest(path), path)
