#!/usr/bin/env python3
"""SHA-256 of GDS files with their date fields masked.

    scripts/gds_digest.py FILE [FILE ...]

Prints one line per file: the digest of its records with the dates of
BGNLIB and BGNSTR (the library's and each structure's modification and
access times) set to zero, and the count of records so masked. Two builds
of one layout differ only there. A file whose records do not run to its end
stops the script.
"""
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR
ENDLIB = 0x0400


def digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    sha = hashlib.sha256()
    masked = 0
    index = 0
    ended = False
    while index < len(data):
        if index + 4 > len(data):
            sys.exit(f"ERROR {path}: record header cut at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            sys.exit(f"ERROR {path}: record of {length} bytes at byte {index} does not fit")
        record = data[index:index + length]
        if kind in DATED:
            record = record[:4] + b"\0" * (length - 4)
            masked += 1
        sha.update(record)
        index += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        sys.exit(f"ERROR {path}: no ENDLIB record")
    return sha.hexdigest(), masked


if len(sys.argv) < 2:
    sys.exit("usage: gds_digest.py FILE [FILE ...]")
for name in sys.argv[1:]:
    value, count = digest(name)
    print(f"{value} {count} {name}")
