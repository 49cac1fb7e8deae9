#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chain lengths, netlist trace and broken copies
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# Exit codes: 1 when the check cannot run, 2 when the netlist disagrees
CANNOT_RUN = 1
DISAGREES = 2


class CannotRun(Exception):
    pass


# ============================================================================
# Chain reports
# ============================================================================

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$")


def read_report(path):
    if not Path(path).is_file():
        raise CannotRun(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise CannotRun(f"{path}:{number}: cannot read {line.strip()!r}")
        chain = int(match.group(1))
        if chain in chains:
            raise CannotRun(f"{path}:{number}: chain {chain} listed twice")
        chains[chain] = {"domain": match.group(2), "length": int(match.group(3))}
    if not chains:
        raise CannotRun(f"{path}: no chains")
    return chains


# ============================================================================
# Netlist reader
# ============================================================================

NETLIST_TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, modules=None):
        self.path = path
        self.text = Path(path).read_text()
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.header_end = None
        self.footer_start = None
        self.modules = modules or {}
        self.parse()

    # Tokens keep their offsets so that a broken copy can be written
    def parse(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        self.tokens = [(match.group(0), match.start()) for match in NETLIST_TOKEN.finditer(text)]
        self.position = 0
        if self.take() != "module":
            raise CannotRun(f"{self.path}: no module header")
        self.name = self.take()
        self.skip_to(";")
        self.header_end = self.tokens[self.position - 1][1] + 1
        while self.peek() != "endmodule":
            if self.peek() is None:
                raise CannotRun(f"{self.path}: no endmodule")
            self.statement()
        self.footer_start = self.tokens[self.position][1]

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CannotRun(f"{self.path}: ends early")
        token = self.tokens[self.position][0]
        if expected is not None and token != expected:
            raise CannotRun(f"{self.path}: {expected!r} expected near offset {self.tokens[self.position][1]}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def statement(self):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            bounds = self.range()
            names = [self.take()]
            while self.peek() == ",":
                self.take()
                names.append(self.take())
            self.take(";")
            for name in names:
                if bounds:
                    self.ranges[name] = bounds
                if word != "wire":
                    self.ports[name] = word
        elif word == "assign":
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise CannotRun(f"{self.path}: assign of unequal widths")
            for target, source in zip(left, right):
                self.aliases.setdefault(target, []).append(source)
                self.aliases.setdefault(source, []).append(target)
        else:
            start = self.tokens[self.position - 1][1]
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.expression() if self.peek() != ")" else []
                self.take(")")
                pins.update(self.pin_bits(word, pin, bits))
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            self.instances.append({"master": word, "name": name, "pins": pins, "start": start,
                                   "end": self.tokens[self.position - 1][1] + 1})

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    # A reference as a list of bit names, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        name = token
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return [f"{name}[{index}]" for index in bit_indices((high, low))]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in bit_indices(self.ranges[name])]
        return [name]

    def pin_bits(self, master, pin, bits):
        module = self.modules.get(master)
        if module is not None and pin in module.ranges:
            indices = bit_indices(module.ranges[pin])
            if len(indices) != len(bits):
                raise CannotRun(f"{self.path}: {master}.{pin} connected with {len(bits)} bits")
            return {f"{pin}[{index}]": bit for index, bit in zip(indices, bits)}
        if len(bits) == 1:
            return {pin: bits[0]}
        return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}

    # Nets joined by assign statements are one net
    def connectivity(self):
        group = {}
        for start in self.aliases:
            if start in group:
                continue
            stack = [start]
            group[start] = start
            while stack:
                for other in self.aliases[stack.pop()]:
                    if other not in group:
                        group[other] = start
                        stack.append(other)
        self.net_of = lambda bit: group.get(bit, bit)
        self.loads = {}
        for index, instance in enumerate(self.instances):
            for pin, bit in instance["pins"].items():
                self.loads.setdefault(self.net_of(bit), []).append((index, pin))
        self.port_nets = {}
        for port, direction in self.ports.items():
            bits = [f"{port}[{index}]" for index in bit_indices(self.ranges[port])] if port in self.ranges else [port]
            for bit in bits:
                self.port_nets.setdefault(self.net_of(bit), []).append((direction, bit))


def bit_indices(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


# ============================================================================
# Chain trace
# ============================================================================

# Follows a chain from scan_in to scan_out through buffers, inverters, scan
# cells and, at the top, through the partitions' own chains
def trace_chain(netlist, kinds, chain, partition_chains):
    net = netlist.net_of(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    partitions = []
    seen = set()
    while True:
        sinks = []
        stack = [(net, 0, 0)]
        visited = set()
        while stack:
            current, parity, depth = stack.pop()
            if current in visited or depth > 64:
                continue
            visited.add(current)
            for direction, bit in netlist.port_nets.get(current, []):
                if direction == "output" and bit.startswith("scan_out["):
                    sinks.append(("port", bit, parity))
            for index, pin in netlist.loads.get(current, []):
                instance = netlist.instances[index]
                kind = kinds.get(instance["master"], {})
                if kind.get("kind") == "scan" and pin == kind["scan_in"]:
                    sinks.append(("flop", index, parity))
                elif kind.get("kind") in ("buffer", "inverter") and pin == kind["inputs"][0]:
                    output = instance["pins"].get(kind["outputs"][0])
                    if output is not None:
                        stack.append((netlist.net_of(output), parity ^ (kind["kind"] == "inverter"), depth + 1))
                elif instance["master"] in netlist.modules and pin.startswith("scan_in["):
                    sinks.append(("partition", index, parity, int(pin[8:-1])))

        if len(sinks) != 1:
            where = "scan_in" if flops == 0 else f"flop {flops}"
            what = "no scan input or output" if not sinks else f"{len(sinks)} scan inputs"
            return {"error": f"chain {chain}: {what} after {where}", "flops": flops}
        sink = sinks[0]
        inversions += sink[2]
        if sink[0] == "port":
            return {"flops": flops, "inversions": inversions, "end": sink[1], "partitions": partitions}

        index = sink[1]
        if index in seen:
            return {"error": f"chain {chain}: loop at {netlist.instances[index]['name']}", "flops": flops}
        seen.add(index)
        instance = netlist.instances[index]
        if sink[0] == "flop":
            kind = kinds[instance["master"]]
            flops += 1
            inversions += kind["inverting"]
            output = instance["pins"].get(kind["output"])
        else:
            inner = partition_chains.get(sink[3])
            if inner is None or "error" in inner:
                return {"error": f"chain {chain}: partition chain {sink[3]} is broken", "flops": flops}
            flops += inner["flops"]
            inversions += inner["inversions"]
            partitions.append(f"{instance['name']}:{sink[3]}")
            output = instance["pins"].get(f"scan_out[{sink[3]}]")
        if output is None:
            return {"error": f"chain {chain}: {instance['name']} drives nothing", "flops": flops}
        net = netlist.net_of(output)


def trace_level(netlist, kinds, count, partition_chains=None):
    netlist.connectivity()
    return {chain: trace_chain(netlist, kinds, chain, partition_chains or {}) for chain in range(count)}


def scan_width(netlist):
    if netlist.ports.get("scan_in") != "input" or "scan_in" not in netlist.ranges:
        raise CannotRun(f"{netlist.path}: no scan_in bus")
    return len(bit_indices(netlist.ranges["scan_in"]))


# ============================================================================
# Expected chains
# ============================================================================

# The stitcher joins each scan cell's QN to the next SI without correction,
# so a chain inverts when it holds an odd number of cells. Top chains 0 to
# 15 run through the four partitions of a row and hold no top-level cell.
def expected_chains(level, report, partition_report):
    if level == "xae_slice":
        return {chain: {"domain": entry["domain"], "length": entry["length"], "source": "report"}
                for chain, entry in report.items()}
    expected = {}
    for chain in range(16):
        inner = partition_report.get(chain % 8)
        if inner is None:
            raise CannotRun(f"partition report has no chain {chain % 8}")
        expected[chain] = {"domain": inner["domain"], "length": 4 * inner["length"], "source": "4 x partition"}
    for chain, entry in report.items():
        if chain in expected:
            raise CannotRun(f"top report lists chain {chain}, which runs through the partitions")
        expected[chain] = {"domain": entry["domain"], "length": entry["length"], "source": "report"}
    return expected


def row_partitions(chain):
    first = 0 if chain < 8 else 4
    return [f"u_slice{index}:{chain % 8}" for index in range(first, first + 4)]


def compare(level, expected, traced, width):
    problems = []
    if sorted(expected) != list(range(width)):
        problems.append(f"chains {sorted(expected)} do not cover scan ports 0 to {width - 1}")
    for chain, entry in sorted(expected.items()):
        entry["inverted"] = entry["length"] % 2 == 1
        trace = traced.get(chain)
        if trace is None:
            continue
        if "error" in trace:
            problems.append(trace["error"])
            continue
        if trace["flops"] != entry["length"]:
            problems.append(f"chain {chain}: {trace['flops']} cells in the netlist, {entry['length']} expected")
        if trace["inversions"] % 2 != entry["inverted"]:
            problems.append(f"chain {chain}: {trace['inversions']} inversions in the netlist, "
                            f"{'odd' if entry['inverted'] else 'even'} expected")
        if trace["end"] != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {trace['end']}")
        if level == "xae_top" and chain < 16 and trace["partitions"] != row_partitions(chain):
            problems.append(f"chain {chain}: runs through {' '.join(trace['partitions'])}")
    return problems


# ============================================================================
# Outputs
# ============================================================================

def write_include(path, expected):
    chains = len(expected)
    lengths = [expected[chain]["length"] for chain in range(chains)]
    lines = [
        f"localparam int Chains       = {chains};",
        f"localparam int LongestChain = {max(lengths)};",
        "",
        "function automatic int chain_length(int chain);",
        "  case (chain)",
    ]
    lines += [f"    {chain:<3}: return {lengths[chain]};" for chain in range(chains)]
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic bit chain_inverted(int chain);",
        "  return chain_length(chain) % 2 == 1;",
        "endfunction",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(path, expected, traced):
    lines = [f"{'chain':<6} {'domain':<7} {'length':>7} {'source':<14} {'polarity':<9} {'traced':>7} {'inversions':>10}"]
    for chain, entry in sorted(expected.items()):
        trace = traced.get(chain, {})
        flops = trace.get("flops", "-")
        inversions = trace.get("inversions", "-") if "error" not in trace else "broken"
        lines.append(f"{chain:<6} {entry['domain']:<7} {entry['length']:>7} {entry['source']:<14} "
                     f"{'inverted' if entry['inverted'] else 'true':<9} {flops:>7} {inversions:>10}")
    Path(path).write_text("\n".join(lines) + "\n")


# ============================================================================
# Broken copies
# ============================================================================

def chain_members(netlist, kinds, chain):
    members = []
    net = netlist.net_of(f"scan_in[{chain}]")
    for _ in range(len(netlist.instances)):
        found = None
        stack = [net]
        visited = set()
        while stack and found is None:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for index, pin in netlist.loads.get(current, []):
                kind = kinds.get(netlist.instances[index]["master"], {})
                if kind.get("kind") == "scan" and pin == kind["scan_in"]:
                    found = index
                elif kind.get("kind") in ("buffer", "inverter") and pin == kind["inputs"][0]:
                    stack.append(netlist.net_of(netlist.instances[index]["pins"][kind["outputs"][0]]))
        if found is None:
            return members
        members.append(found)
        net = netlist.net_of(netlist.instances[found]["pins"][kinds[netlist.instances[found]["master"]]["output"]])
    return members


def reconnect(netlist, index, pin, net):
    instance = netlist.instances[index]
    text = netlist.text[instance["start"]:instance["end"]]
    edited, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda match: f".{pin}({net} )", text, count=1)
    if count != 1:
        raise CannotRun(f"no pin {pin} on {instance['name']}")
    return (instance["start"], instance["end"], edited)


def break_netlist(netlist, kinds, case, chains, output):
    netlist.connectivity()
    edits = []
    added_wires = ""
    added_cells = ""
    if case == "invert":
        members = chain_members(netlist, kinds, chains[0])
        if not members:
            raise CannotRun(f"no scan cell on chain {chains[0]}")
        victim = members[len(members) // 2]
        old = netlist.instances[victim]["pins"]["SI"]
        inverter = sorted(name for name, kind in kinds.items() if kind["kind"] == "inverter")[0]
        pins = kinds[inverter]
        edits.append(reconnect(netlist, victim, "SI", "scan_shift_break"))
        added_wires = "\n wire scan_shift_break;\n"
        added_cells = (f" {inverter} scan_shift_break_inverter (.{pins['inputs'][0]}({old} ),"
                       f" .{pins['outputs'][0]}(scan_shift_break));\n")
        note = f"inverter before {netlist.instances[victim]['name']}, cell {len(members) // 2} of chain {chains[0]}"
    elif case == "float":
        members = chain_members(netlist, kinds, chains[0])
        if not members:
            raise CannotRun(f"no scan cell on chain {chains[0]}")
        victim = members[len(members) // 3]
        edits.append(reconnect(netlist, victim, "SI", ""))
        note = f"scan input of {netlist.instances[victim]['name']}, cell {len(members) // 3} of chain {chains[0]}, left open"
    elif case == "swap":
        first = chain_members(netlist, kinds, chains[1])
        second = chain_members(netlist, kinds, chains[2])
        if not first or not second:
            raise CannotRun(f"no scan cell on chain {chains[1]} or {chains[2]}")
        one = first[len(first) // 4]
        two = second[len(second) // 2]
        edits.append(reconnect(netlist, one, "SI", netlist.instances[two]["pins"]["SI"]))
        edits.append(reconnect(netlist, two, "SI", netlist.instances[one]["pins"]["SI"]))
        note = (f"scan inputs of cell {len(first) // 4} of chain {chains[1]} and cell {len(second) // 2}"
                f" of chain {chains[2]} swapped")
    else:
        raise CannotRun(f"unknown break {case}")

    text = netlist.text
    for start, end, edited in sorted(edits, reverse=True):
        text = text[:start] + edited + text[end:]
    footer = text.rindex("endmodule")
    text = text[:footer] + added_cells + text[footer:]
    text = text[:netlist.header_end] + added_wires + text[netlist.header_end:]
    Path(output).write_text(text)
    return note


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("xae_slice", "xae_top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--include")
    parser.add_argument("--table")
    parser.add_argument("--break-case", choices=("invert", "float", "swap"))
    parser.add_argument("--break-chains", type=int, nargs=3, default=(3, 1, 2))
    parser.add_argument("--broken")
    arguments = parser.parse_args()

    try:
        kinds = json.loads(Path(arguments.kinds).read_text())
        for path in (arguments.netlist, arguments.partition_netlist):
            if path and not Path(path).is_file():
                raise CannotRun(f"no netlist {path}")

        if arguments.break_case:
            note = break_netlist(Netlist(arguments.netlist), kinds, arguments.break_case,
                                 arguments.break_chains, arguments.broken)
            print(f"scan_chains: {note}")
            return 0

        report = read_report(arguments.report)
        partition_report = None
        partition_chains = None
        modules = {}
        if arguments.level == "xae_top":
            partition_report = read_report(arguments.partition_report)
            partition = Netlist(arguments.partition_netlist)
            modules[partition.name] = partition
            partition_chains = trace_level(partition, kinds, scan_width(partition))
        netlist = Netlist(arguments.netlist, modules)
        if netlist.name != arguments.level:
            raise CannotRun(f"{arguments.netlist} holds {netlist.name}, not {arguments.level}")
        width = scan_width(netlist)
        expected = expected_chains(arguments.level, report, partition_report)
        traced = trace_level(netlist, kinds, width, partition_chains)
    except CannotRun as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return CANNOT_RUN

    problems = compare(arguments.level, expected, traced, width)
    write_include(arguments.include, expected)
    write_table(arguments.table, expected, traced)
    if partition_chains is not None:
        broken = [trace["error"] for trace in partition_chains.values() if "error" in trace]
        problems += [f"partition {error}" for error in broken]
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    return DISAGREES if problems else 0


if __name__ == "__main__":
    sys.exit(main())
