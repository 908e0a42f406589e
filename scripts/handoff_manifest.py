#!/usr/bin/env python3
"""The hand-off's files: where each comes from, what it is and how it was made."""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "build/gazipur_osd/orfs/results/asap7/gazipur_osd/base"
SLICE = "build/osd_slice/orfs/results/asap7/osd_slice/base"
TOP_VIEW = "build/gazipur_osd/abstract"
SLICE_VIEW = "build/osd_slice/abstract"
WORK = "build/handoff_work"
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SHIFT_NOTE = "scan_en held at 1"

# file, source, what it is, how it was made, corner, mode, kept in git
MANIFEST = [
    ("gazipur_osd.gds", f"{TOP}/6_final.gds", "the block: the top with its eight slices merged",
     "final stage of the top (merge of the slice's GDS), checked by handoff_gds.py", "-", "-", "no"),
    ("osd_slice.gds", f"{SLICE}/6_final.gds", "the slice's own layout", "final stage of the slice", "-", "-", "no"),
    ("gds_check.txt", f"{WORK}/gds/check.txt", "the check that the block's GDS holds the slice's in all eight places",
     "handoff_gds.py", "-", "-", "no"),
    ("gazipur_osd_flat.v", f"{WORK}/netlist/gazipur_osd_flat.v",
     "both levels' final netlists in one file: every cell and memory of the block", "handoff_netlist.py", "-", "-",
     "no"),
    ("gazipur_osd.v", f"{TOP}/6_final.v", "the top's final netlist, with osd_slice as a cell", "final stage of the top",
     "-", "-", "no"),
    ("osd_slice.v", f"{SLICE}/6_final.v", "the slice's final netlist", "final stage of the slice", "-", "-", "no"),
    ("gazipur_osd.spef", f"{TOP}/6_final.spef", "extracted parasitics of the top without the slices",
     "final stage of the top", "all", "-", "no"),
    ("osd_slice.spef", f"{SLICE}/6_final.spef", "extracted parasitics of the slice, read for each instance",
     "final stage of the slice", "all", "-", "no"),
    ("spef_map.txt", f"{WORK}/netlist/spef_map.txt", "which SPEF goes with which instance path",
     "handoff_netlist.py, from the top's netlist", "-", "-", "no"),
    ("osd_slice.lef", f"{SLICE_VIEW}/osd_slice.lef", "the slice's abstract", "abstract of the slice's final database",
     "-", "-", "no"),
]
for corner, name in CORNERS.items():
    MANIFEST.append((f"osd_slice_{corner}.lib", f"{SLICE_VIEW}/osd_slice_{corner}.lib", "the slice's timing view",
                     "abstract of the slice's final database, a session for each corner", name, "all", "no"))
for mode in ("func", "shift"):
    MANIFEST.append((f"osd_slice_{mode}.sdc", f"{WORK}/sdc/osd_slice_{mode}.sdc",
                     "the slice's constraints and port budgets, as sign-off reads them",
                     "handoff_sdc.tcl on the slice's final database", "-",
                     mode if mode == "func" else f"shift ({SHIFT_NOTE})", "no"))
MANIFEST += [
    ("slice_budgets.txt", f"{WORK}/budgets/slice_budgets.txt",
     "the slice's budgets against the flat slack of each interface, with the top's registers",
     "handoff_budgets.py from the slice's SDC, the flat timing run and the top's DEF", "SS, FF", "func, shift",
     "no"),
    ("gazipur_osd.lef", f"{TOP_VIEW}/gazipur_osd.lef", "the block's abstract", "abstract of the top's final database",
     "-", "-", "no"),
]
for corner, name in CORNERS.items():
    MANIFEST.append((f"gazipur_osd_{corner}.lib", f"{TOP_VIEW}/gazipur_osd_{corner}.lib", "the block's timing view",
                     "abstract of the top's final database with the slice's view, a session for each corner", name,
                     "all", "no"))
for mode in ("func", "shift"):
    MANIFEST.append((f"gazipur_osd_{mode}.sdc", f"{WORK}/sdc/gazipur_osd_{mode}.sdc",
                     "the block's constraints and port budgets, as sign-off reads them",
                     "handoff_sdc.tcl on the top's final database", "-",
                     mode if mode == "func" else f"shift ({SHIFT_NOTE})", "no"))
MANIFEST.append(("flat_timing.txt", f"{WORK}/flat_timing/check.log",
                 "flat timing of both levels with extracted parasitics: slack of every run",
                 "check_flat_timing.py, as make flat-timing runs it", "SS, FF", "func, shift", "no"))
for mode in ("func", "shift"):
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        MANIFEST.append((f"flat_timing_{mode}_{corner}_summary.txt", f"{WORK}/flat_timing/{mode}_{corner}/summary.txt",
                         "flat timing figures of one run", "flat_timing.tcl", name, mode, "no"))
        for check in ("setup", "hold"):
            MANIFEST.append((f"flat_timing_{mode}_{corner}_{check}_paths.txt",
                             f"{WORK}/flat_timing/{mode}_{corner}/{check}_paths.txt",
                             f"the 20 worst {check} paths, with the clock paths", "flat_timing.tcl", name, mode, "no"))
MANIFEST += [
    ("power.txt", f"{WORK}/power/power.txt",
     "full-load and idle power of each slice, the top and the block, standard cells and memories apart",
     "handoff_power.py on the final netlists and SPEFs, activity of the workload and idle runs", "TT", "func", "no"),
    ("power.json", f"{WORK}/power/power.json", "the same figures, for scripts", "handoff_power.py", "TT", "func",
     "no"),
    ("clock_report.txt", "build/clock_report/summary.txt", "clock arrival and skew of each level and of both flat",
     "make clock-report", "SS, FF", "func, shift", "no"),
    ("clock_report.json", "build/clock_report/clock_report.json", "the same figures, for scripts",
     "make clock-report", "SS, FF", "func, shift", "no"),
    ("scan_chains.txt", f"{WORK}/scan/scan_chains.txt",
     "the 16 scan chains: ports, lengths, clocks and the lockup latch", "scan_chains.py on the final netlists", "-",
     "shift", "no"),
    ("scan_chains.json", f"{WORK}/scan/scan_chains.json", "the same, for scripts", "scan_chains.py", "-", "shift",
     "no"),
]
LISTING = "MANIFEST.txt"
SUMS = "SHA256SUMS"
COLUMNS = ("file", "what it is", "how it was made", "corner", "mode", "in git", "made from")


def entries():
    return [dict(zip(("file", "source", "what", "how", "corner", "mode", "git"), row)) for row in MANIFEST]


def listed_files():
    """Every file the hand-off folder holds, the listing and sums included."""
    return [entry["file"] for entry in entries()] + [LISTING, SUMS]


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def listing():
    rows = [(entry["file"], entry["what"], entry["how"], entry["corner"], entry["mode"], entry["git"],
             entry["source"]) for entry in entries()]
    widths = [max(len(row[index]) for row in rows + [COLUMNS]) for index in range(len(COLUMNS))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in [COLUMNS] + rows]
    lines.append(f"{LISTING} is this list; {SUMS} holds the SHA-256 of every other file.")
    return "\n".join(lines) + "\n"


def assemble(out):
    missing = [entry["source"] for entry in entries() if not (ROOT / entry["source"]).is_file()]
    if missing:
        print("handoff_manifest: missing " + ", ".join(missing))
        return 1
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for entry in entries():
        shutil.copyfile(ROOT / entry["source"], out / entry["file"])
    (out / LISTING).write_text(listing())
    sums = [f"{sha256(out / name)}  {name}\n" for name in listed_files() if name != SUMS]
    (out / SUMS).write_text("".join(sums))
    print(f"handoff_manifest: {len(sums)} files in {out}")
    return 0


def rst():
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 22 30 28 8 8 4", ""]
    heading = True
    for row in [COLUMNS[:-1]] + [(f"``{entry['file']}``", entry["what"], entry["how"], entry["corner"], entry["mode"],
                             entry["git"]) for entry in entries()]:
        lines.append(f"   * - {row[0] if not heading else row[0].capitalize()}")
        lines += [f"     - {text if not heading else text.capitalize()}" for text in row[1:]]
        heading = False
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["sources", "assemble", "rst"],
                        help="list the build files it copies, copy them with the listing and sums, "
                             "or print the listing as a table for the integration notes")
    parser.add_argument("--out", help="the hand-off folder, for assemble")
    args = parser.parse_args()
    if args.action == "sources":
        print("\n".join(entry["source"] for entry in entries()))
    elif args.action == "rst":
        print(rst(), end="")
    else:
        if not args.out:
            parser.error("assemble needs --out")
        return assemble(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
