"""Cells and connections of a flat gate-level netlist as the router writes it."""

import re

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$")


class NetlistError(Exception):
    pass


def split_bits(text):
    """Net names of one connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed concatenation: {text[:80]}")
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [bit for part in parts for bit in split_bits(part)]
    if text.startswith("\\"):
        return [text.split()[0]]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", text):
        return [f"const:{text}"]
    if re.fullmatch(r"[\w$]+(\[\d+\])?", text):
        return [text]
    raise NetlistError(f"unparsed connection: {text[:80]}")


def connection_list(body):
    """(pin, text) pairs of a port list written as .PIN(...)."""
    pairs = []
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(body):
            if body[index] == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            depth += body[index] == "("
            depth -= body[index] == ")"
            index += 1
        if depth:
            raise NetlistError(f"unbalanced pin list near .{match.group(1)}")
        pairs.append((match.group(1), body[match.end():index - 1]))
        position = index
    return pairs


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.cells = {}
        self.connections = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        if "endmodule" not in text:
            raise NetlistError(f"{path}: no endmodule, the netlist is cut short")
        for statement in self.statements(text):
            self.read_statement(statement)

    @staticmethod
    def statements(text):
        text = re.sub(r"//[^\n]*", "", text)
        current = []
        for token in re.split(r"(\\\S+|;)", text):
            if token == ";":
                yield "".join(current)
                current = []
            else:
                current.append(token)

    def read_statement(self, statement):
        statement = statement.strip()
        if not statement:
            return
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                return
        first = statement.split()[0]
        if first == "module":
            return
        if first in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(statement)
            if not match:
                raise NetlistError(f"{self.path}: unparsed declaration: {statement[:80]}")
            if match.group(2) is not None:
                self.widths[match.group(4)] = (int(match.group(2)), int(match.group(3)))
            return
        if first == "assign":
            raise NetlistError(f"{self.path}: assign statements are not traced: {statement[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            raise NetlistError(f"{self.path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, text in connection_list(body):
            pins[pin] = split_bits(text)
            for bit_index, net in enumerate(reversed(pins[pin])):
                self.connections.setdefault(net, []).append((name, pin, bit_index))
        self.cells[name] = (master, pins)

    def bit(self, name, pin, index):
        bits = self.cells[name][1].get(pin, [])
        if index >= len(bits):
            return None
        return bits[len(bits) - 1 - index]
