#!/usr/bin/env python3
"""Differences between two Liberty timing views of one block.

Compares the pins (direction, capacitance), the timing arcs (pin, related
pin, timing type and sense) and each arc's table values, and prints the
arcs and pins present in one file only, the pins whose capacitance differs,
and the largest change of any arc's tables. Exit 0 after a comparison, 2 when
a file can't be read or holds no pin.

  python3 scripts/lib_compare.py BEFORE.lib AFTER.lib [--show 10]
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def groups(text):
    """Nested (name, argument, attributes, children) from Liberty text."""
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    root = ("root", "", {}, [])
    stack = [root]
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "}":
            stack.pop()
            i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            end = tokens.index(")", i + 2)
            argument = " ".join(t.strip('"') for t in tokens[i + 2:end] if t != ",")
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (word, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = end + 2
            else:
                stack[-1][2].setdefault(word, []).append(argument)
                i = end + 1
                if i < len(tokens) and tokens[i] == ";":
                    i += 1
        elif i + 1 < len(tokens) and tokens[i + 1] == ":":
            end = i + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            stack[-1][2][word] = " ".join(t.strip('"') for t in tokens[i + 2:end])
            i = end + 1
        else:
            i += 1
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lib_compare: {error}")
    pins, arcs = {}, {}

    def walk(group, bus=""):
        name, argument, attributes, children = group
        if name in ("pin", "bus"):
            pins[argument] = (attributes.get("direction", ""), float(attributes.get("capacitance", "0") or 0))
            seen = {}
            for child in children:
                if child[0] == "timing":
                    attrs = child[2]
                    key = (argument, attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"),
                           attrs.get("timing_sense", ""), attrs.get("sdf_cond", attrs.get("when", "")))
                    # a pin can carry several arcs alike, told apart only by their order
                    seen[key] = seen.get(key, 0) + 1
                    key = key + (seen[key],)
                    arcs[key] = {table[0]: numbers(" ".join(table[2].get("values", []))) for table in child[3]}
        for child in children:
            if child[0] not in ("timing",):
                walk(child)

    walk(groups(text))
    if not pins:
        sys.exit(f"lib_compare: {path} holds no pin")
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=10, help="changes to list of each kind")
    args = parser.parse_args()
    pins_a, arcs_a = read(args.before)
    pins_b, arcs_b = read(args.after)
    print(f"pins: {len(pins_a)} and {len(pins_b)}; arcs: {len(arcs_a)} and {len(arcs_b)}")
    for label, keys in (("pins only in the first", set(pins_a) - set(pins_b)),
                        ("pins only in the second", set(pins_b) - set(pins_a)),
                        ("arcs only in the first", set(arcs_a) - set(arcs_b)),
                        ("arcs only in the second", set(arcs_b) - set(arcs_a))):
        print(f"{label}: {len(keys)}")
        for key in sorted(keys)[:args.show]:
            print("  ", key)
    moved = sorted(((abs(pins_b[p][1] - pins_a[p][1]), p) for p in set(pins_a) & set(pins_b)
                    if pins_a[p][1] != pins_b[p][1]), reverse=True)
    print(f"pins whose capacitance differs: {len(moved)}")
    for change, pin in moved[:args.show]:
        print(f"   {pin}: {pins_a[pin][1]:g} -> {pins_b[pin][1]:g} ({change:.4g})")
    changed = []
    reshaped = []
    for key in set(arcs_a) & set(arcs_b):
        a, b = arcs_a[key], arcs_b[key]
        if set(a) != set(b) or any(len(a[name]) != len(b[name]) for name in a):
            reshaped.append(key)
            continue
        change = max((abs(x - y) for name in a for x, y in zip(a[name], b[name])), default=0.0)
        if change:
            changed.append((change, key))
    changed.sort(reverse=True)
    print(f"arcs whose tables differ: {len(changed)}, by more than 1 ps: "
          f"{sum(change > 1.0 for change, _ in changed)}, by more than 2 ps: {sum(change > 2.0 for change, _ in changed)}")
    for change, key in changed[:args.show]:
        print(f"   {key}: largest change {change:.4g}")
    print(f"arcs whose tables differ in kind or size: {len(reshaped)}")
    for key in sorted(reshaped)[:args.show]:
        print("  ", key, sorted(arcs_a[key]), sorted(arcs_b[key]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
