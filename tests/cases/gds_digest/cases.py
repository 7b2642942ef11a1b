#!/usr/bin/env python3
"""Writes the GDS cases of the file-digest test (make digest-test) into the
folder given: small GDS files built record by record here, not taken from a
layout.

    base.gds       one cell with one box, dated 2026-12-23
    redated.gds    the same, dated 2026-12-24 (as a later GDS merge writes it)
    moved.gds      the same dates as base.gds, one corner of the box 1 nm off
    renamed.gds    the same dates as base.gds, the cell named otherwise
    truncated.gds  base.gds without its last eight bytes
"""
import struct
import sys
from pathlib import Path


def record(rtype, payload=b""):
    return struct.pack(">HH", 4 + len(payload), rtype) + payload


def date(y, mo, d, h, mi, s):
    return struct.pack(">6h", y, mo, d, h, mi, s) * 2


def gds(stamp, cell=b"FLS_CASE", x1=1000):
    lib = b"CASELIB\0"  # even length, as GDS strings are
    out = record(0x0002, struct.pack(">h", 600))                 # HEADER
    out += record(0x0102, date(*stamp))                          # BGNLIB
    out += record(0x0206, lib)                                   # LIBNAME
    out += record(0x0305, struct.pack(">d", 0.0) * 2)            # UNITS (values unused here)
    out += record(0x0502, date(*stamp))                          # BGNSTR
    out += record(0x0606, cell)                                  # STRNAME
    out += record(0x0800)                                        # BOUNDARY
    out += record(0x0D02, struct.pack(">h", 19))                 # LAYER
    out += record(0x0E02, struct.pack(">h", 0))                  # DATATYPE
    pts = [(0, 0), (x1, 0), (x1, 500), (0, 500), (0, 0)]
    out += record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in pts))  # XY
    out += record(0x1100)                                        # ENDEL
    out += record(0x0700)                                        # ENDSTR
    out += record(0x0400)                                        # ENDLIB
    return out


def main(folder):
    d = Path(folder)
    d.mkdir(parents=True, exist_ok=True)
    first = (2026, 12, 23, 22, 2, 11)
    later = (2026, 12, 24, 1, 40, 5)
    (d / "base.gds").write_bytes(gds(first))
    (d / "redated.gds").write_bytes(gds(later))
    (d / "moved.gds").write_bytes(gds(first, x1=1001))
    (d / "renamed.gds").write_bytes(gds(first, cell=b"FLS_CAS2"))
    (d / "truncated.gds").write_bytes(gds(first)[:-8])


if __name__ == "__main__":
    main(sys.argv[1])
