#!/usr/bin/env python3
"""Decide by content whether a flow stage must run again.

fresh STAMP FILES..  note the digest of FILES as it is now in STAMP.next, and
                     exit 0 if STAMP holds the same
record STAMP         after a good run, keep the noted digest as STAMP
"""

import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        files = [path]
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name)
                           for root, _, names in os.walk(path) for name in names)
        for name in files:
            total.update(name.encode() + b"\0")
            with open(name, "rb") as source:
                for block in iter(lambda: source.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("fresh", "record"):
        sys.exit(__doc__)
    action, stamp, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    if action == "record":
        os.replace(stamp + ".next", stamp)
        return
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: missing input {missing[0]}")
    value = digest(paths)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".next", "w") as new:
        new.write(value + "\n")
    if os.path.exists(stamp):
        with open(stamp) as old:
            if old.read().strip() == value:
                sys.exit(0)
    sys.exit(1)


if __name__ == "__main__":
    main()
