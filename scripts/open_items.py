#!/usr/bin/env python3
"""Passes a project check's log whose failures are all listed in signoff/pending.

A check prints 'FAIL NAME: ...' per failed item. A failure is open, not failing,
when signoff/pending has a row whose key is PREFIX_NAME. Exit status 0 when every
failure is open and the log has its closing verdict line, 1 otherwise.
"""
import re
import sys
from pathlib import Path


# keys of the project's own rows in the pending list
def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# failed item names in the log, and whether the check reached its verdict
def failures(log, verdict):
    text = Path(log).read_text()
    names = re.findall(r"^FAIL ([\w.\[\]-]+):", text, re.MULTILINE)
    return names, re.search(verdict, text, re.MULTILINE) is not None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: open_items.py PREFIX LOG VERDICT_REGEX")
    prefix, log, verdict = sys.argv[1:]
    keys = pending_keys(Path(__file__).resolve().parent.parent / "signoff" / "pending")
    names, finished = failures(log, verdict)
    if not finished:
        print(f"open_items: {log} has no verdict line, so the check did not run to its end")
        sys.exit(1)
    failing = [name for name in names if f"{prefix}_{name}" not in keys]
    for name in names:
        state = "failing" if name in failing else "open, listed in signoff/pending"
        print(f"open_items: {prefix} {name}: {state}")
    print(f"open_items: {len(names) - len(failing)} open, {len(failing)} failing")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
