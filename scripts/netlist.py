#!/usr/bin/env python3
"""Structural Verilog netlist reader and copier"""

import argparse
import re
import sys

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][\w$]*)|(?P<symbol>.)",
    re.S,
)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Statement:
    __slots__ = ("tokens", "start", "end")

    def __init__(self, tokens, start, end):
        self.tokens = tokens
        self.start = start
        self.end = end


class Instance:
    __slots__ = ("master", "name", "pins", "text_span")

    def __init__(self, master, name, pins, text_span):
        self.master = master
        self.name = name
        self.pins = pins
        self.text_span = text_span


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.statements = []
        self.header_span = None

    def port_bits(self, name):
        return expand_name(name, self.widths.get(name))


def expand_name(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(), match.end()


def split_statements(text):
    """Group tokens into statements ended by ';' or by the module keywords"""
    tokens = []
    start = None
    for kind, value, begin, end in tokenize(text):
        if start is None:
            start = begin
        tokens.append((kind, value))
        if (kind == "symbol" and value == ";") or (kind == "name" and value == "endmodule" and len(tokens) == 1):
            yield Statement(tokens, start, end)
            tokens = []
            start = None
    if tokens:
        raise NetlistError("text ends inside a statement")


def parse_range(tokens, position):
    """Read [high:low] at position; return ((high, low), next position)"""
    if position < len(tokens) and tokens[position] == ("symbol", "["):
        high = int(tokens[position + 1][1])
        if tokens[position + 2] != ("symbol", ":"):
            raise NetlistError(f"unexpected range near {tokens[position:position + 5]}")
        low = int(tokens[position + 3][1])
        return (high, low), position + 5
    return None, position


def parse_expression(tokens, position, widths):
    """Read a net expression; return its bits, most significant first, and the next position"""
    kind, value = tokens[position]
    if kind == "symbol" and value == "{":
        bits = []
        position += 1
        while tokens[position] != ("symbol", "}"):
            part, position = parse_expression(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ("symbol", ","):
                position += 1
        return bits, position + 1
    if kind == "number":
        return constant_bits(value), position + 1
    if kind == "name":
        position += 1
        if position < len(tokens) and tokens[position] == ("symbol", "["):
            first = int(tokens[position + 1][1])
            if tokens[position + 2] == ("symbol", ":"):
                second = int(tokens[position + 3][1])
                return expand_name(value, (first, second)), position + 5
            return [f"{value}[{first}]"], position + 3
        return expand_name(value, widths.get(value)), position
    raise NetlistError(f"unexpected token {value!r} in a connection")


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{b}" for b in format(int(text), "b")]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    if size:
        digits = digits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{b}" for b in digits]


def read(path):
    """Return the modules of a netlist file by name"""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for statement in split_statements(text):
        tokens = statement.tokens
        head = tokens[0][1]
        if head == "module":
            module = Module(tokens[1][1])
            modules[module.name] = module
            module.header_span = (statement.start, statement.end)
            position = 2
            if tokens[position] == ("symbol", "("):
                position += 1
                while tokens[position] != ("symbol", ")"):
                    kind, value = tokens[position]
                    if kind == "name" and value in DIRECTIONS:
                        direction = value
                        position += 1
                        width, position = parse_range(tokens, position)
                        name = tokens[position][1]
                        module.ports[name] = direction
                        module.widths[name] = width
                        module.port_order.append(name)
                    elif kind == "name" and value not in ("wire", "logic", "reg"):
                        module.port_order.append(value)
                    position += 1
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module")
        if head == "endmodule":
            module = None
            continue
        module.statements.append(statement)
        if head in DIRECTIONS or head == "wire":
            position = 1
            if tokens[position][1] in ("wire", "logic", "reg"):
                position += 1
            width, position = parse_range(tokens, position)
            while tokens[position] != ("symbol", ";"):
                if tokens[position][0] == "name":
                    name = tokens[position][1]
                    if head in DIRECTIONS:
                        module.ports[name] = head
                    module.widths[name] = width
                position += 1
        elif head == "assign":
            lhs, position = parse_expression(tokens, 1, module.widths)
            if tokens[position] != ("symbol", "="):
                raise NetlistError(f"{path}: unexpected assign")
            rhs, position = parse_expression(tokens, position + 1, module.widths)
            if len(lhs) != len(rhs):
                raise NetlistError(f"{path}: assign of unlike widths to {lhs[0]}")
            module.assigns.extend(zip(lhs, rhs))
        else:
            module.instances.append(parse_instance(path, statement, module.widths))
    return modules


def parse_instance(path, statement, widths):
    tokens = statement.tokens
    master = tokens[0][1]
    position = 1
    if tokens[position] == ("symbol", "#"):
        depth = 0
        while True:
            position += 1
            if tokens[position] == ("symbol", "("):
                depth += 1
            elif tokens[position] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = tokens[position][1]
    position += 1
    if tokens[position] != ("symbol", "("):
        raise NetlistError(f"{path}: cannot read the statement of {master} {name}")
    position += 1
    pins = {}
    while tokens[position] != ("symbol", ")"):
        if tokens[position] == ("symbol", ","):
            position += 1
            continue
        if tokens[position] != ("symbol", "."):
            raise NetlistError(f"{path}: {name} is connected by position")
        pin = tokens[position + 1][1]
        position += 3
        if tokens[position] == ("symbol", ")"):
            pins[pin] = []
        else:
            pins[pin], position = parse_expression(tokens, position, widths)
        position += 1
    return Instance(master, name, pins, (statement.start, statement.end))


def physical_only(instance):
    """Fill, tap and decap cells, which the layout writes with no connection"""
    return not instance.pins


def write_copy(source, target, remove_ports=()):
    """Copy a netlist without the cells that have no connection, and with the named outputs made internal"""
    with open(source) as handle:
        text = handle.read()
    modules = read(source)
    cuts = []
    removed_cells = 0
    for module in modules.values():
        for instance in module.instances:
            if physical_only(instance):
                cuts.append((instance.text_span[0], instance.text_span[1], ""))
                removed_cells += 1
        for port in remove_ports:
            if port not in module.ports:
                continue
            if module.ports[port] != "output":
                raise NetlistError(f"{module.name}: {port} is not an output")
            start, end = module.header_span
            header = text[start:end]
            header = re.sub(rf"(\(\s*|,\s*)(output\s+(wire\s+|logic\s+)?(\[[^\]]*\]\s*)?)?{re.escape(port)}\b\s*(?=[,)])",
                            lambda m: m.group(1), header, count=1)
            header = re.sub(r",\s*,", ",", header)
            header = re.sub(r"\(\s*,", "(", header)
            header = re.sub(r",\s*\)", ")", header)
            cuts.append((start, end, header))
            for statement in module.statements:
                if statement.tokens[0][1] == "output" and any(t == ("name", port) for t in statement.tokens):
                    declaration = text[statement.start:statement.end]
                    if sum(1 for t in statement.tokens if t[0] == "name") > 2:
                        raise NetlistError(f"{module.name}: {port} shares its declaration")
                    wired = any(other.tokens[0][1] == "wire" and ("name", port) in other.tokens
                                for other in module.statements)
                    cuts.append((statement.start, statement.end,
                                 "" if wired else declaration.replace("output", "wire", 1)))
    cuts.sort()
    pieces = []
    position = 0
    for start, end, replacement in cuts:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    return removed_cells


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without physical cells")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-port", action="append", default=[], help="output to make internal")
    arguments = parser.parse_args()
    try:
        removed = write_copy(arguments.source, arguments.target, arguments.remove_port)
    except NetlistError as error:
        print(f"netlist: {error}", file=sys.stderr)
        return 1
    print(f"netlist: {arguments.target}, {removed} physical cells left out"
          + "".join(f", {port} made internal" for port in arguments.remove_port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
