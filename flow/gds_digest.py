#!/usr/bin/env python3
"""Digest of a GDS stream with its dates left out.

The flow's GDS writer stamps the library and each structure with the time
of writing (the BGNLIB and BGNSTR records), so two writes of one layout
differ in those bytes alone. This prints the SHA-1 of every record with
those dates zeroed, in the 20 hex digits that the flow's stage logs use:

    gds digest <file> <digest> <records> records

Used to tell whether two runs wrote the same layout. It fails, and prints
no digest, on a file that ends inside a record, has a record shorter than
its header, or does not end with ENDLIB.
"""

import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    sha = hashlib.sha1()
    offset = 0
    records = 0
    last = None
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} runs past the end")
        body = data[offset + 4:offset + length]
        if kind in (BGNLIB, BGNSTR):
            body = bytes(len(body))
        sha.update(struct.pack(">HH", length, kind))
        sha.update(body)
        records += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()[:20], records


def main(paths):
    if not paths:
        print("usage: gds_digest.py <gds> [<gds> ...]", file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            value, records = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds digest: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"gds digest {path} {value} {records} records")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
