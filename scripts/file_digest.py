#!/usr/bin/env python3
"""Content digests of frozen files, for the narrow revision's check that the
port partition's views and GDS are the ones that base signed off.

    file_digest.py write OUT FILE...   write one line per file: digest, two spaces, path
    file_digest.py check DIGESTS       recompute each listed file's digest; exit 1 on any change

Each path is written relative to the digest file's folder and read back from
there, so a copy of the build checks its own files. (A path written absolute
by an older digest is read as it stands.)

A GDS file is hashed record by record with the dates of its BGNLIB and BGNSTR
records set to zero: KLayout writes the time of its run into those records,
so a GDS merged again from the same layout differs in them alone (release run
1.0: the flow's `finish` goal merged a level's GDS on every call, until
7bcfd8a). Any other file is hashed
byte for byte. A GDS that does not parse (a short record, a record length
below four bytes, data after the ENDLIB record, or no ENDLIB) is an error, as is
a missing file or an unparsed line in the digest file.
"""
import hashlib
import os
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24  # two dates of six 2-byte integers each


class DigestError(Exception):
    pass


def gds_digest(path):
    """SHA-256 over the GDS records, with the dates of BGNLIB and BGNSTR zeroed."""
    with open(path, "rb") as f:
        data = f.read()
    h = hashlib.sha256()
    pos = 0
    ended = False
    while pos < len(data):
        if ended:
            # Padding after ENDLIB is zeros only (tape blocks); anything else is an error.
            if any(data[pos:]):
                raise DigestError(f"{path}: data after ENDLIB at byte {pos}")
            break
        if pos + 4 > len(data):
            raise DigestError(f"{path}: short record header at byte {pos}")
        length = int.from_bytes(data[pos:pos + 2], "big")
        rtype = int.from_bytes(data[pos + 2:pos + 4], "big")
        if length < 4 or pos + length > len(data):
            raise DigestError(f"{path}: bad record length {length} at byte {pos}")
        record = data[pos:pos + length]
        if rtype in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise DigestError(f"{path}: date record of {length} bytes at byte {pos}")
            record = record[:4] + bytes(DATE_BYTES)
        elif rtype == ENDLIB:
            ended = True
        h.update(record)
        pos += length
    if not ended:
        raise DigestError(f"{path}: no ENDLIB record")
    return "gds-undated:" + h.hexdigest()


def raw_digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return "sha256:" + h.hexdigest()


def digest(path):
    if path.lower().endswith(".gds"):
        return gds_digest(path)
    return raw_digest(path)


def write(out, paths):
    base = os.path.dirname(os.path.abspath(out))
    lines = [f"{digest(p)}  {os.path.relpath(os.path.abspath(p), base)}\n" for p in paths]
    with open(out, "w") as f:
        f.writelines(lines)
    for line in lines:
        print(line, end="")


def check(listing):
    with open(listing) as f:
        lines = [line.rstrip("\n") for line in f if line.strip()]
    if not lines:
        raise DigestError(f"{listing}: no files listed")
    changed = 0
    for line in lines:
        parts = line.split("  ", 1)
        if len(parts) != 2 or ":" not in parts[0]:
            raise DigestError(f"{listing}: unparsed line: {line}")
        want, path = parts
        path = os.path.join(os.path.dirname(os.path.abspath(listing)), path)
        try:
            got = digest(path)
        except OSError as e:
            raise DigestError(f"{path}: {e.strerror}")
        if got == want:
            print(f"{path}: OK")
        else:
            print(f"{path}: CHANGED")
            changed += 1
    if changed:
        print(f"file_digest: {changed} of {len(lines)} files changed")
        return 1
    print(f"file_digest: {len(lines)} files unchanged")
    return 0


def main(argv):
    if len(argv) >= 4 and argv[1] == "write":
        write(argv[2], argv[3:])
        return 0
    if len(argv) == 3 and argv[1] == "check":
        return check(argv[2])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except DigestError as e:
        print(f"file_digest: ERROR {e}", file=sys.stderr)
        sys.exit(2)
