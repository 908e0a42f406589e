# Reading, windowing and writing SAIF activity files

import re
from pathlib import Path

FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC", "IG")


class SaifError(Exception):
    pass


TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def parse_saif(path):
    stack = [[]]
    text = re.sub(r"^\s*//.*$", "", Path(path).read_text(), flags=re.M)
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise SaifError(f"{path} is not a SAIF file")
    return stack[0][0]


def net_values(entry):
    return {item[0]: int(item[1]) for item in entry[1:] if isinstance(item, list) and item[0] in FIELDS}


def nets_by_path(tree, prefix=(), table=None):
    table = {} if table is None else table
    for item in tree:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "INSTANCE":
            nets_by_path(item[2:], prefix + (item[1],), table)
        elif item[0] == "NET":
            for net in item[1:]:
                table[prefix + (net[0],)] = net_values(net)
    return table


def subtract(tree, before, prefix=()):
    """The end file's tree with the start file's counts taken off each net."""
    result = []
    for item in tree:
        if not isinstance(item, list) or not item:
            result.append(item)
        elif item[0] == "INSTANCE":
            result.append(item[:2] + subtract(item[2:], before, prefix + (item[1],)))
        elif item[0] == "NET":
            nets = ["NET"]
            for net in item[1:]:
                earlier = before.get(prefix + (net[0],), {})
                values = net_values(net)
                nets.append([net[0]] + [[field, str(values[field] - earlier.get(field, 0))]
                                        for field in FIELDS if field in values])
            result.append(nets)
        else:
            result.append(item)
    return result


def write_saif(tree, path):
    def flat(item):
        return not isinstance(item, list) or all(not isinstance(part, list) for part in item)

    def text(item, depth):
        if not isinstance(item, list):
            return item
        count = 0
        while count < len(item) and not isinstance(item[count], list):
            count += 1
        head = " ".join(item[:count])
        rest = item[count:]
        if all(flat(part) for part in rest):
            return "(" + " ".join([head] + [text(part, 0) for part in rest]) + ")"
        inner = "\n".join(" " * (depth + 1) + text(part, depth + 1) for part in rest)
        return f"({head}\n{inner}\n" + " " * depth + ")"

    Path(path).write_text(text(tree, 0) + "\n")


def window(start_file, end_file, out, duration, top):
    start = parse_saif(start_file)
    end = parse_saif(end_file)
    tree = subtract(end, nets_by_path(start))

    # Packages can be dumped as tops of their own, beside the testbench, and
    # the power tools read one top instance only.
    tree = [item for item in tree if not (isinstance(item, list) and item[:1] == ["INSTANCE"] and item[1] != top)]
    for index, item in enumerate(tree):
        if isinstance(item, list) and item[:1] == ["DURATION"]:
            tree[index] = ["DURATION", str(duration)]
    write_saif(tree, out)


def timescale_ps(tree):
    for item in tree:
        if isinstance(item, list) and item[:1] == ["TIMESCALE"]:
            match = re.fullmatch(r"(\d+)\s*(fs|ps|ns)", " ".join(item[1:]))
            if match:
                return int(match.group(1)) * {"fs": 0.001, "ps": 1.0, "ns": 1000.0}[match.group(2)]
    raise SaifError("SAIF without a TIMESCALE")


# Pins --------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)?\s*\)")


def plain(name):
    """A name as the netlist and the dump both mean it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", re.sub(r"\s+", "", name))


def escaped(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def netlist_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)\b.*?;(.*?)^\s*endmodule\b", text, re.S | re.M):
            cells = []
            for cell, name, body in INSTANCE.findall(match.group(2)):
                if cell in ("module", "assign"):
                    continue
                pins = [(pin, plain(net)) for pin, net in PIN.findall(body) if net]
                cells.append((cell, plain(name), pins))
            modules[match.group(1)] = cells
    return modules


def pin_tree(instance, nets, modules, module, path):
    """SAIF entries of one instance of a module: its own nets as dumped, then
    each cell with the activity of the nets on its pins."""
    own = {plain(net[0]): net for net in nets.get(path, [])}
    entries = [["NET"] + list(own.values())] if own else []
    for cell, name, pins in modules[module]:
        if cell in modules:
            entries.append(["INSTANCE", escaped(name)] + pin_tree(name, nets, modules, cell, path + (name,)))
            continue
        found = [[escaped(pin)] + own[net][1:] for pin, net in pins if net in own]
        if found:
            entries.append(["INSTANCE", escaped(name), ["NET"] + found])
    return entries


def to_pins(saif_file, scope, top, netlists, out):
    """The dump's nets of the top instance at scope (a/b/c) and of the levels
    below it, given to the pins of every cell on them."""
    tree = parse_saif(saif_file)
    nets = {}

    def collect(items, path):
        for item in items:
            if isinstance(item, list) and item[:1] == ["INSTANCE"]:
                collect(item[2:], path + (plain(item[1]),))
            elif isinstance(item, list) and item[:1] == ["NET"]:
                nets.setdefault(path, []).extend(item[1:])

    collect(tree[1:], ())
    modules = netlist_modules(netlists)
    path = tuple(scope.split("/"))
    if top not in modules or path not in nets:
        raise SaifError(f"no module {top} in the netlists, or no scope {scope} in {saif_file}")

    body = pin_tree(path[-1], nets, modules, top, path)
    for name in reversed(path):
        body = [["INSTANCE", escaped(name)] + body]
    header = [item for item in tree if not (isinstance(item, list) and item[:1] == ["INSTANCE"])]
    write_saif(header + body, out)
