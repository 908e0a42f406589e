#!/usr/bin/env python3
"""Run one check and keep its row in signoff/pending up to date."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERDICT = re.compile(r"^(check_\w+) (PASS|FAIL)$")


def run_check(command):
    """Run the check, echo its output, and return its verdict and the reasons
    it printed for a failure."""
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
    except OSError as error:
        return False, [f"could not start {command[0]} ({error.strerror})"]
    lines = []
    for line in process.stdout:
        sys.stdout.write(line)
        lines.append(line.rstrip("\n"))
    status = process.wait()

    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1:
        return False, [f"the check gave no verdict (exit {status})"]
    name, verdict = verdicts[0].groups()
    passed = verdict == "PASS" and status == 0
    reasons = [line[len(name) + 2:] for line in lines if line.startswith(name + ": ")]
    if not passed and not reasons:
        reasons = [f"failed with exit {status}"]
    return passed, reasons


def update(pending, key, reason):
    """Put the key's row in place (reason given) or take it out (reason None).
    Rows with other keys are kept exactly as they are."""
    lines = pending.read_text().splitlines() if pending.exists() else []
    row = f"{key}  {reason}" if reason is not None else None
    kept = []
    placed = False
    for line in lines:
        words = line.split()
        if words and words[0] == key:
            if row is not None and not placed:
                kept.append(row)
                placed = True
            continue
        kept.append(line)
    if row is not None and not placed:
        kept.append(row)
    if kept == lines:
        return False
    if not any(line.strip() for line in kept):
        pending.unlink()
        return True

    # Written beside the file and renamed, so that a reader never sees half of it.
    pending.parent.mkdir(parents=True, exist_ok=True)
    handle, temporary = tempfile.mkstemp(dir=pending.parent, prefix=".pending.")
    with os.fdopen(handle, "w") as out:
        out.write("\n".join(kept) + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, pending)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--key", required=True, help="row key, without a colon")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the check's command line")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if ":" in args.key or not re.fullmatch(r"[\w.-]+", args.key):
        print(f"pending: '{args.key}' is not a key of the project's own (no colon, no spaces)")
        return 2
    if not command:
        print("pending: no check to run")
        return 2

    passed, reasons = run_check(command)
    reason = None if passed else " ".join(reason.rstrip(".") + "." for reason in reasons)
    changed = update(Path(args.pending), args.key, reason)
    if passed:
        print(f"pending: {args.key} " + ("row removed" if changed else "has no row"))
    else:
        print(f"pending: {args.key} row " + ("written" if changed else "unchanged"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
