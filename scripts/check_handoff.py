#!/usr/bin/env python3
"""Check a hand-off folder against the manifest and its SHA256SUMS."""

import argparse
import re
import sys
from pathlib import Path

import handoff_manifest as manifest


def check(folder):
    folder = Path(folder)
    failures = []
    if not folder.is_dir():
        return [f"{folder} is not a folder"], 0

    # Every listed file present and not empty, and nothing else
    listed = manifest.listed_files()
    for name in listed:
        path = folder / name
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name} is empty")
    extra = sorted(path.name for path in folder.iterdir() if path.name not in listed)
    if extra:
        failures.append("files not in the manifest: " + ", ".join(extra))
    listing = folder / manifest.LISTING
    if listing.is_file() and listing.read_text() != manifest.listing():
        failures.append(f"{manifest.LISTING} differs from the manifest in scripts/handoff_manifest.py")

    # Checksums of every file but the sums themselves
    sums = folder / manifest.SUMS
    if not sums.is_file():
        return failures, 0
    recorded = {}
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            failures.append(f"{manifest.SUMS}:{number} unread line '{line[:80]}'")
            continue
        recorded[match.group(2)] = match.group(1)
    for name in listed:
        if name == manifest.SUMS:
            continue
        if name not in recorded:
            failures.append(f"{name} has no line in {manifest.SUMS}")
        elif (folder / name).is_file() and manifest.sha256(folder / name) != recorded[name]:
            failures.append(f"{name} does not match its SHA-256 in {manifest.SUMS}")
    for name in sorted(set(recorded) - set(listed)):
        failures.append(f"{manifest.SUMS} lists {name}, which the manifest does not")
    return failures, len(recorded)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the hand-off folder, such as build/handoff")
    args = parser.parse_args()
    failures, summed = check(args.folder)
    if not failures:
        total = sum((Path(args.folder) / name).stat().st_size for name in manifest.listed_files())
        print(f"check_handoff: {len(manifest.listed_files())} files, {total / 2**20:.1f} MiB, "
              f"{summed} checksums match")
    for failure in failures:
        print(f"check_handoff: {failure}")
    print("check_handoff " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
