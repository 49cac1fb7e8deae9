#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Verilog cell models from the Liberty files
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

# ============================================================================
# Netlist scan
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "always",
            "always_ff", "always_comb", "always_latch", "if", "else", "for", "function", "task"}


def used_masters(netlists, sources):
    masters = set()
    defined = set()
    for path in list(netlists) + list(sources):
        text = Path(path).read_text()
        defined.update(MODULE.findall(text))
        if path in netlists:
            masters.update(name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS)
    return sorted(masters - defined)


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!\[\]\']+)|(.))', re.S)


class TokenStream:
    def __init__(self, items):
        self.items = list(items)
        self.position = 0

    def __iter__(self):
        return self

    def __next__(self):
        if self.position >= len(self.items):
            raise ValueError("Liberty group ends early")
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for quoted, word, mark in TOKEN.findall(text):
        if quoted:
            yield ("string", quoted[1:-1])
        elif word:
            yield ("word", word)
        elif mark.strip():
            yield ("mark", mark)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(stream, kind, args):
    group = Group(kind, args)
    while True:
        token = next(stream)
        if token == ("mark", "}"):
            return group
        if token == ("mark", ";"):
            continue
        name = token[1]
        token = next(stream)

        # Simple attribute, whose semicolon the kit sometimes leaves out
        if token == ("mark", ":"):
            group.attributes[name] = next(stream)[1]
            continue
        if token != ("mark", "("):
            raise ValueError(f"unexpected {token} after {name}")

        values = []
        for token in stream:
            if token == ("mark", ")"):
                break
            if token != ("mark", ","):
                values.append(token[1])
        if stream.peek() == ("mark", "{"):
            next(stream)
            group.groups.append(parse_group(stream, name, values))
        else:
            group.attributes[name] = values


CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', re.M)


def liberty_cells(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            stream = TokenStream(tokens(text[match.end():index + 1]))
            found[name] = parse_group(stream, "cell", [name])
    return found


# ============================================================================
# Boolean expressions
# ============================================================================

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class Expression:
    def __init__(self, text):
        self.items = EXPRESSION_TOKEN.findall(text)
        if "".join(self.items) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read function {text!r}")
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.items):
            raise ValueError(f"trailing text in {text!r}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    # Liberty reads two operands side by side as an AND
    def parse_and(self):
        node = self.parse_xor()
        while self.peek() in ("*", "&") or self.starts_operand():
            if self.peek() in ("*", "&"):
                self.take()
            node = ("&", node, self.parse_xor())
        return node

    def starts_operand(self):
        item = self.peek()
        return item is not None and (item in ("!", "(") or re.match(r"[A-Za-z_01]", item))

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("~", self.parse_unary())
        item = self.take()
        if item == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif re.match(r"[A-Za-z_]", item):
            node = ("name", item)
        else:
            raise ValueError(f"unexpected {item!r}")
        while self.peek() == "'":
            self.take()
            node = ("~", node)
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return values[node[1]]
        if node[0] == "const":
            return node[1]
        if node[0] == "~":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[node[0]]

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return node[1]
        if node[0] == "const":
            return f"1'b{node[1]}"
        if node[0] == "~":
            return f"~{self.verilog(node[1])}"
        return f"({self.verilog(node[1])} {node[0]} {self.verilog(node[2])})"


# ============================================================================
# State tables
# ============================================================================

def prime_implicants(ones, dont_cares, width):
    terms = {tuple((value >> (width - 1 - bit)) & 1 for bit in range(width)) for value in ones | dont_cares}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for first, second in itertools.combinations(sorted(terms, key=str), 2):
            differing = [bit for bit in range(width) if first[bit] != second[bit]]
            if len(differing) == 1 and None not in (first[differing[0]], second[differing[0]]):
                term = list(first)
                term[differing[0]] = None
                merged.add(tuple(term))
                used.update((first, second))
        primes.update(terms - used)
        terms = merged

    # Keep every prime that covers a true minterm. The full set of primes
    # resolves an unknown input wherever the function does not depend on it.
    def covers(term, value):
        return all(bit is None or bit == (value >> (width - 1 - index)) & 1 for index, bit in enumerate(term))
    return sorted((term for term in primes if any(covers(term, value) for value in ones)), key=str)


def sum_of_products(primes, names):
    if not primes:
        return "1'b0"
    products = []
    for term in primes:
        literals = [name if bit else f"~{name}" for name, bit in zip(names, term) if bit is not None]
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products)


def statetable_latch(table, cell):
    inputs = table.args[0].split()
    states = table.args[1].split()
    if len(states) != 1:
        raise ValueError(f"{cell}: state table with {len(states)} states")
    rows = []
    for row in table.attributes["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise ValueError(f"{cell}: cannot read state table row {row!r}")
        if fields[1] != ["-"]:
            raise ValueError(f"{cell}: state table row depends on the state")
        rows.append((fields[0], fields[2][0]))

    width = len(inputs)
    loads, data_ones, data_free = set(), set(), set()
    for value in range(1 << width):
        bits = [(value >> (width - 1 - bit)) & 1 for bit in range(width)]
        matches = [result for pattern, result in rows
                   if all(symbol == "-" or symbol == "LH"[bit] for symbol, bit in zip(pattern, bits))]
        if not matches:
            raise ValueError(f"{cell}: state table leaves {bits} open")
        result = matches[0]
        if result == "N":
            data_free.add(value)
            continue
        if result not in ("L", "H"):
            raise ValueError(f"{cell}: state table output {result} not supported")
        loads.add(value)
        if result == "H":
            data_ones.add(value)
    enable = sum_of_products(prime_implicants(loads, set(), width), inputs)
    data = sum_of_products(prime_implicants(data_ones, data_free, width), inputs)
    return inputs, states[0], enable, data


# ============================================================================
# Model writer
# ============================================================================

def sequential_block(group, cell):
    first, second = group.args[0], group.args[1]
    clear = group.attributes.get("clear")
    preset = group.attributes.get("preset")
    lines = [f"  reg {first};", f"  wire {second} = ~{first};"]
    asynchronous = []
    if clear and preset:
        value = {"L": "1'b0", "H": "1'b1"}.get(group.attributes.get("clear_preset_var1"), "1'bx")
        asynchronous.append((f"({Expression(clear).verilog()}) && ({Expression(preset).verilog()})", value))
    if clear:
        asynchronous.append((Expression(clear).verilog(), "1'b0"))
    if preset:
        asynchronous.append((Expression(preset).verilog(), "1'b1"))

    if group.kind == "ff":
        clock = Expression(group.attributes["clocked_on"])
        state = Expression(group.attributes["next_state"]).verilog()
        if clock.tree[0] == "name":
            edge = f"posedge {clock.tree[1]}"
        elif clock.tree[0] == "~" and clock.tree[1][0] == "name":
            edge = f"negedge {clock.tree[1][1]}"
        else:
            lines.append(f"  wire {first}_clock = {clock.verilog()};")
            edge = f"posedge {first}_clock"
        for index, (condition, _) in enumerate(asynchronous):
            lines.append(f"  wire {first}_async{index} = {condition};")
            edge += f" or posedge {first}_async{index}"
        lines.append(f"  always @({edge})")
        keyword = "if"
        for index, (_, value) in enumerate(asynchronous):
            lines.append(f"    {keyword} ({first}_async{index}) {first} <= {value};")
            keyword = "else if"
        lines.append(f"    {'else ' if asynchronous else ''}{first} <= {state};")
        return lines

    if group.kind == "latch":
        enable = Expression(group.attributes["enable"])
        data = Expression(group.attributes["data_in"])
        watched = sorted(enable.names() | data.names()
                         | set().union(*(Expression(text).names() for text in (clear, preset) if text)))
        lines.append(f"  always @({' or '.join(watched)})")
        keyword = "if"
        for condition, value in asynchronous:
            lines.append(f"    {keyword} ({condition}) {first} = {value};")
            keyword = "else if"
        lines.append(f"    {keyword} ({enable.verilog()}) {first} = {data.verilog()};")
        return lines
    raise ValueError(f"{cell}: {group.kind} not supported")


def cell_model(name, cell):
    pins = cell.find("pin")
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin.args[0] for pin in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin.args[0]};" for pin in outputs]

    for group in cell.find("ff") + cell.find("latch"):
        lines += sequential_block(group, name)
    for table in cell.find("statetable"):
        watched, state, enable, data = statetable_latch(table, name)
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(watched)})")
        lines.append(f"    if ({enable}) {state} = {data};")

    for pin in outputs:
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if not function:
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {Expression(function).verilog()};")
    lines.append("endmodule")
    return "\n".join(lines)


# ============================================================================
# Cell kinds for the chain tracer
# ============================================================================

# A scan cell is a flip-flop with SE and SI whose output, with SE high,
# follows SI or its inverse whatever D holds
def cell_kind(cell):
    pins = cell.find("pin")
    inputs = [pin.args[0] for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    summary = {"inputs": inputs, "outputs": [pin.args[0] for pin in outputs], "kind": "logic"}
    flops = cell.find("ff")
    if flops or cell.find("latch") or cell.find("statetable"):
        summary["kind"] = "sequential"
    if len(flops) == 1 and {"SE", "SI"} <= set(inputs) and len(outputs) == 1:
        flop = flops[0]
        state = Expression(flop.attributes["next_state"])
        output = Expression(outputs[0].attributes.get("function", "0"))
        follows = set()
        for scan_bit, others in itertools.product((0, 1), itertools.product((0, 1), repeat=len(inputs))):
            values = dict(zip(inputs, others))
            values.update(SE=1, SI=scan_bit)
            stored = state.evaluate(values)
            values.update({flop.args[0]: stored, flop.args[1]: 1 - stored})
            follows.add(output.evaluate(values) ^ scan_bit)
        if len(follows) == 1:
            summary.update(kind="scan", scan_in="SI", output=outputs[0].args[0], inverting=bool(follows.pop()))
        return summary
    if len(inputs) == 1 and len(outputs) == 1 and "function" in outputs[0].attributes:
        function = Expression(outputs[0].attributes["function"])
        table = [function.evaluate({inputs[0]: bit}) for bit in (0, 1)]
        if table == [0, 1]:
            summary["kind"] = "buffer"
        elif table == [1, 0]:
            summary["kind"] = "inverter"
    return summary


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--source", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--kinds", required=True)
    arguments = parser.parse_args()

    masters = used_masters(arguments.netlist, arguments.source)
    cells = liberty_cells(arguments.liberty, set(masters))
    missing = [name for name in masters if name not in cells]
    if missing:
        print(f"cell_models: no Liberty cell for {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    models = []
    kinds = {}
    for name in masters:
        try:
            models.append(cell_model(name, cells[name]))
            kinds[name] = cell_kind(cells[name])
        except (ValueError, KeyError) as error:
            print(f"cell_models: {name}: {error}", file=sys.stderr)
            return 1
    Path(arguments.output).write_text("\n\n".join(models) + "\n")
    Path(arguments.kinds).write_text(json.dumps(kinds, indent=1, sort_keys=True) + "\n")
    print(f"cell_models: {len(models)} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
