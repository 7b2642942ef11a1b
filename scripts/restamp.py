#!/usr/bin/env python3
"""Give unchanged committed files back the dates they had when last seen.

The checkout is laid anew each time, so every file is newer than the results
kept in build/, and make would redo every stage. This script keeps a manifest
(build/restamp.json) of each tracked file's content hash and the date it was
given. A file whose content matches the manifest gets that date again; a new or
changed file keeps its new date and enters the manifest, so make redoes exactly
the stages whose inputs changed in content.

Usage: restamp.py [--manifest PATH] [--root DIR]
Exit status 1 if git cannot list the files (never a silent pass).
"""
import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys


def tracked(root):
    out = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True, check=True)
    return [p for p in out.stdout.decode().split("\0") if p]


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    ap.add_argument("--manifest", default=None)
    args = ap.parse_args()
    manifest_path = args.manifest or os.path.join(args.root, "build", "restamp.json")
    try:
        files = tracked(args.root)
    except (subprocess.CalledProcessError, FileNotFoundError) as err:
        print(f"restamp: cannot list tracked files: {err}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(manifest_path), exist_ok=True)
    # Two flows started together both restamp: one holds the lock while the
    # other waits, so the manifest is read and written by one at a time.
    lock = open(manifest_path + ".lock", "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    try:
        with open(manifest_path) as f:
            manifest = json.load(f)
    except FileNotFoundError:
        manifest = {}
    restored = changed = 0
    for rel in files:
        path = os.path.join(args.root, rel)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        sha = digest(path)
        entry = manifest.get(rel)
        if entry and entry["sha256"] == sha:
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            restored += 1
        else:
            manifest[rel] = {"sha256": sha, "mtime_ns": os.stat(path).st_mtime_ns}
            changed += 1
    tmp = f"{manifest_path}.{os.getpid()}.tmp"
    with open(tmp, "w") as f:
        json.dump(manifest, f, indent=0, sort_keys=True)
    os.replace(tmp, manifest_path)
    fcntl.flock(lock, fcntl.LOCK_UN)
    print(f"restamp: {restored} files given their earlier dates, {changed} new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
