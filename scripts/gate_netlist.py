"""Reader for the flat gate-level Verilog that the layout flow writes (one module a level)."""

import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
ESCAPED = re.compile(r"\\(\S+)\s?")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([\w$]+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$", re.S)


class NetlistError(Exception):
    pass


def physical(cell):
    return bool(PHYSICAL.match(cell))


def strip_physical(source, target):
    """Copy a netlist without filler, tap and decap instances, which carry no signal."""
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split(None, 1)
            if len(words) == 2 and physical(words[0]) and line.rstrip().endswith("();"):
                dropped += 1
                continue
            writer.write(line)
    return dropped


def statements(path):
    """Module name, then each statement of the file as one string."""
    buffer = []
    with open(path) as reader:
        for line in reader:
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("endmodule"):
                yield text
                continue
            buffer.append(text)
            if text.endswith(";"):
                yield " ".join(buffer)
                buffer = []
    if buffer:
        yield " ".join(buffer)


def name_of(token):
    token = token.strip()
    match = ESCAPED.fullmatch(token + " ") if token.startswith("\\") else None
    return "\\" + match.group(1) if match else token


def split_top(text, separator=","):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.find(" ", index)
            index = len(text) if end < 0 else end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def bits(self, expression):
        """The bits of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            value = bin(int(digits, 16))[2:] if constant.group(2) == "h" else digits
            value = value.rjust(width, "0")[-width:]
            return ["1'b" + bit for bit in value]
        if expression.startswith("\\"):
            return [name_of(expression)]
        ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        single = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
        if single:
            return ["%s[%s]" % (single.group(1), single.group(2))]
        if expression in self.widths:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
        return [expression]


def read(path):
    """The first module of a netlist: ports, vector widths, instances {name: (cell, {pin: [bits]})}, assigns."""
    module = None
    for text in statements(path):
        if text.startswith("module "):
            if module is not None:
                break
            module = Module(text.split()[1].split("(")[0])
            continue
        if module is None or text.startswith("endmodule"):
            continue
        declaration = DECLARATION.match(text)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in split_top(names):
                name = name_of(name)
                if high is not None:
                    module.widths[name] = (int(high), int(low))
                if kind != "wire":
                    module.ports[name] = kind
            continue
        assign = ASSIGN.match(text)
        if assign:
            left = module.bits(assign.group(1))
            right = module.bits(assign.group(2))
            if len(left) != len(right):
                raise NetlistError("assign of unequal widths: %s" % text[:120])
            module.assigns.extend(zip(left, right))
            continue
        instance = INSTANCE.match(text)
        if not instance:
            raise NetlistError("unparsed statement in %s: %s" % (path, text[:120]))
        cell, name, body = instance.groups()
        pins = {}
        for part in split_top(body):
            pin = CONNECTION.match(part)
            if not pin or not part.endswith(")"):
                raise NetlistError("unparsed connection of %s: %s" % (name, part[:120]))
            pins[pin.group(1)] = module.bits(part[pin.end():-1])
        module.instances[name_of(name)] = (cell, pins)
    if module is None:
        raise NetlistError("no module in %s" % path)
    return module


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gate_netlist.py NETLIST STRIPPED")
    print("%d physical cells left out of %s" % (strip_physical(sys.argv[1], sys.argv[2]), sys.argv[2]))
