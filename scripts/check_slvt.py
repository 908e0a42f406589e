#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level."""

import argparse
import re
import sys
from pathlib import Path

STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
MACROS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "osd_slice")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


def verilog_cells(path, level):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", text, re.S | re.M)}
    if level not in modules:
        raise CheckError(f"{path} has no module {level}")
    cells = []
    for statement in modules[level].split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS or words[0].startswith("("):
            continue
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read '{' '.join(words)[:80]}'")
        cells.append(match.group(1))
    return cells


def def_cells(path, level):
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != level:
        raise CheckError(f"{path} is not a DEF of {level}")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(cells)} components of {section.group(1)}")
    return cells


def share(cells):
    counts = {"standard": 0, "slvt": 0, "macro": 0, "physical": 0}
    unknown = set()
    for cell in cells:
        if cell in MACROS:
            counts["macro"] += 1
        elif PHYSICAL.match(cell):
            counts["physical"] += 1
        elif STANDARD.match(cell):
            counts["standard"] += 1
            counts["slvt"] += cell.endswith("_SL")
        else:
            unknown.add(cell)
    if unknown:
        raise CheckError("cells of no known kind: " + " ".join(sorted(unknown)))
    if counts["standard"] == 0:
        raise CheckError("no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE",
                        help="level (module or DEF design) and its netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<14} {'standard':>9} {'SLVT':>7} {'share':>7} {'macros':>7} {'fill+tap':>8}  file")
    for entry in args.levels:
        level, _, path = entry.partition("=")
        try:
            if not path or not Path(path).exists():
                raise CheckError(f"no file for {level}: '{path}'")
            reader = def_cells if path.endswith(".def") else verilog_cells
            counts = share(reader(path, level))
        except CheckError as error:
            print(f"check_slvt: {level} not counted, {error}")
            failed = True
            continue
        percent = 100.0 * counts["slvt"] / counts["standard"]
        print(f"{level:<14} {counts['standard']:>9} {counts['slvt']:>7} {percent:>6.1f}% "
              f"{counts['macro']:>7} {counts['physical']:>8}  {path}")
        print(f"slvt_share_pct {level} {percent:.1f}")
        if percent > args.limit:
            print(f"check_slvt: {level} has {percent:.1f}% SLVT cells, above {args.limit:g}%")
            failed = True
    print("check_slvt " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
