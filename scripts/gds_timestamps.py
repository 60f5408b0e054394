#!/usr/bin/env python3
# ===========================================================================
# gds_timestamps.py  Clear the write times of GDS files
# ===========================================================================
"""Sets every BGNLIB and BGNSTR date of each GDS file to zero, in place.

    scripts/gds_timestamps.py FILE.gds [FILE.gds ...]

KLayout stamps the library and each cell with the time of writing, so two
writes of one database differ in checksum. Zero dates are what KLayout
itself writes with gds2_write_timestamps off. No other byte is changed. A
file that is not a whole GDS stream stops the script with exit status 1
before it is written, and a file that is already clear is left untouched.
"""

import mmap
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
INT16 = 0x02
DATES = 24


class NotGds(Exception):
    pass


def dated_records(stream):
    """Offsets of the date fields that are not yet zero."""
    size = len(stream)
    offsets = []
    offset = 0
    count = 0
    while True:
        if offset + 4 > size:
            raise NotGds(f"ends at byte {offset} without ENDLIB")
        length, record, data_type = struct.unpack_from(">HBB", stream, offset)
        if count == 0 and (length, record, data_type) != (6, HEADER, INT16):
            raise NotGds("does not open with a HEADER record")
        if count == 1 and record != BGNLIB:
            raise NotGds("has no BGNLIB after its HEADER")
        if length < 4 or length % 2:
            raise NotGds(f"record of {length} bytes at byte {offset}")
        if offset + length > size:
            raise NotGds(f"record at byte {offset} runs past the end")

        if record in (BGNLIB, BGNSTR):
            if data_type != INT16 or length != 4 + DATES:
                raise NotGds(f"date record of {length} bytes at byte {offset}")
            if any(stream[offset + 4:offset + length]):
                offsets.append(offset + 4)

        count += 1
        offset += length
        if record == ENDLIB:
            break

    # Tape-style files pad the last block with zeros
    if any(stream[offset:]):
        raise NotGds(f"{size - offset} bytes after ENDLIB")
    return offsets


def clear(path):
    with open(path, "rb") as handle:
        if not handle.seek(0, 2):
            raise NotGds("is empty")
        with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as stream:
            offsets = dated_records(stream)
    if offsets:
        with open(path, "r+b") as handle:
            for offset in offsets:
                handle.seek(offset)
                handle.write(bytes(DATES))
    return len(offsets)


def main():
    if len(sys.argv) < 2:
        print("usage: gds_timestamps.py FILE.gds [FILE.gds ...]", file=sys.stderr)
        return 1
    status = 0
    for path in sys.argv[1:]:
        try:
            cleared = clear(path)
        except (OSError, ValueError, NotGds) as error:
            print(f"gds_timestamps: {path}: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"gds_timestamps: {path}: {cleared} date records cleared")
    return status


if __name__ == "__main__":
    sys.exit(main())
