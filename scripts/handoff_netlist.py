#!/usr/bin/env python3
"""One Verilog file with the modules of both levels, and the SPEF of each instance path."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def modules_of(text):
    """Each module's instances by cell, from the module's text."""
    found = {}
    starts = list(MODULE.finditer(text))
    for index, start in enumerate(starts):
        end = text.find("endmodule", start.end())
        if end < 0:
            raise NetlistError(f"module {start.group(1)} has no endmodule")
        body = text[start.end():end]
        body = body[body.find(";") + 1:]
        cells = Counter()
        names = {}
        for match in INSTANCE.finditer(body):
            cell, name = match.groups()
            if cell in KEYWORDS:
                continue
            cells[cell] += 1
            names.setdefault(cell, []).append(name.lstrip("\\"))
        if start.group(1) in found:
            raise NetlistError(f"module {start.group(1)} is defined twice")
        found[start.group(1)] = (cells, names)
    return found


def flat_count(modules, name, seen=()):
    if name in seen:
        raise NetlistError(f"module {name} instances itself")
    total = 0
    for cell, count in modules[name][0].items():
        total += count * (flat_count(modules, cell, seen + (name,)) if cell in modules else 1)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="gazipur_osd")
    parser.add_argument("--netlist", action="append", required=True, help="a level's netlist, lowest level first")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=SPEF",
                        help="hard block module and the hand-off name of its SPEF (repeat)")
    parser.add_argument("--top-spef", required=True, help="hand-off name of the top's SPEF")
    parser.add_argument("--out", required=True, help="the combined netlist")
    parser.add_argument("--spef-map", required=True, help="the instance paths and their SPEF files")
    args = parser.parse_args()

    try:
        texts = []
        for path in args.netlist:
            if not Path(path).is_file():
                raise NetlistError(f"netlist {path} is missing")
            texts.append(Path(path).read_text())
        modules = modules_of("\n".join(texts))
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        blocks = dict(entry.split("=", 1) for entry in args.block)
        for block in blocks:
            if block not in modules:
                raise NetlistError(f"{args.top} needs module {block}, which no netlist defines")
            if not modules[args.top][0][block]:
                raise NetlistError(f"{args.top} has no instance of {block}")
        unused = set(modules) - {args.top} - set(blocks)
        if unused:
            raise NetlistError(f"modules not given as blocks: {', '.join(sorted(unused))}")
        total = flat_count(modules, args.top)
    except (NetlistError, ValueError) as error:
        print(f"handoff_netlist: {error}")
        print("handoff_netlist FAIL")
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    header = f"// {args.top} with " + ", ".join(blocks) + ", final netlists of both levels in one file\n"
    out.write_text(header + "\n".join(text if text.endswith("\n") else text + "\n" for text in texts))

    rows = [f"{'-':<12} {args.top_spef}"]
    for block, spef in blocks.items():
        rows += [f"{name:<12} {spef}" for name in sorted(modules[args.top][1][block])]
    Path(args.spef_map).write_text(
        f"# instance path, SPEF (read_spef -path PATH FILE; '-' is {args.top} itself)\n" + "\n".join(rows) + "\n")

    for name, (cells, _) in modules.items():
        print(f"handoff_netlist: {name}: {sum(cells.values())} instances")
    print(f"handoff_netlist: {total} standard-cell and macro instances in {args.top}, flat")
    print("handoff_netlist PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
