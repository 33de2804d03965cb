#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: chain tracing, shift pattern and comparison."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
DIRECTION = re.compile(r"\b(input|output|inout)\b")
PIN = re.compile(r"\.(\w+)\s*\(")
TYPE_WORDS = {"reg", "wire", "logic", "signed"}


class NetlistError(Exception):
    pass


# Verilog netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(text):
    """Splits at semicolons outside escaped identifiers."""
    statements = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1
    statements.append(text[start:])
    return statements


def net_name(word):
    word = word.strip()
    if word.startswith("\\"):
        word = word[1:]
    return word.strip()


def split_list(text):
    """Splits a concatenation's body at commas outside escaped identifiers."""
    parts = []
    start = 0
    index = 0
    while index < len(text):
        if text[index] == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if text[index] == ",":
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def read_connections(body):
    """Returns (pin, expression) pairs of a named port list."""
    pairs = []
    index = 0
    while True:
        dot = body.find(".", index)
        if dot < 0:
            return pairs
        match = PIN.match(body, dot)
        if match is None:
            raise NetlistError(f"unreadable connection near '{body[dot:dot + 40]}'")
        index = match.end()
        depth = 1
        start = index
        while depth:
            if index >= len(body):
                raise NetlistError(f"unclosed connection of pin {match.group(1)}")
            char = body[index]
            if char == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pairs.append((match.group(1), body[start:index - 1].strip()))


def declared_bits(words):
    """Names of the bits of a port declaration such as '[15:0] scan_in'."""
    match = re.match(r"^\s*(?:wire\s+|reg\s+)?\[(\d+):(\d+)\]\s*(.*)$", words, re.DOTALL)
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        names = [net_name(name) for name in split_list(match.group(3))]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]
    words = re.sub(r"^\s*(wire|reg)\s+", "", words)
    return [net_name(name) for name in split_list(words)]


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()
        self.aliases = {}

    def connect(self, instance, pin, net, is_output):
        self.pins[instance][pin] = net
        if is_output:
            self.drivers.setdefault(net, []).append((instance, pin))


def read_library_outputs(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            names = set()
            body = match.group(2)
            for declaration in re.finditer(r"\boutput\b", body):
                rest = body[declaration.end():]
                cut = min([position for position in (rest.find(";"), rest.find(")")) if position >= 0]
                          + [len(rest)])
                rest = rest[:cut]
                following = DIRECTION.search(rest)
                if following:
                    rest = rest[:following.start()]
                rest = re.sub(r"\[[^\]]*\]", " ", rest)
                for word in rest.split(","):
                    tokens = [token for token in word.split() if token not in TYPE_WORDS]
                    if tokens:
                        names.add(tokens[-1])
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path, outputs):
    text = strip_comments(Path(path).read_text(errors="replace"))
    netlist = Netlist()
    unknown = set()
    for statement in split_statements(text):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "input":
            netlist.inputs.update(declared_bits(statement[len(keyword):]))
            continue
        if keyword in ("module", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.DOTALL)
            if match is None:
                raise NetlistError(f"unreadable assignment '{statement[:60]}'")
            netlist.aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.DOTALL)
        if match is None:
            raise NetlistError(f"unreadable statement '{statement[:60]}'")
        master, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        if master not in outputs:
            unknown.add(master)
        netlist.masters[instance] = master
        netlist.pins[instance] = {}
        for pin, expression in read_connections(body):
            is_output = pin in outputs.get(master, ())
            if expression.startswith("{"):
                for part in split_list(expression.strip("{} \n")):
                    netlist.connect(instance, pin + "[]", net_name(part), is_output)
            elif expression:
                netlist.connect(instance, pin, net_name(expression), is_output)
    if unknown:
        raise NetlistError(f"no model for {', '.join(sorted(unknown))}")
    return netlist


# Chains

def trace_chain(netlist, chain):
    """Follows scan_out[chain] back to a scan input through scan flops, buffers and inverters."""
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            return flops, inversions, None, f"loop at net {net}"
        seen.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if CONSTANT.match(net):
            return flops, inversions, None, f"tied to the constant {net}"
        if net in netlist.inputs:
            return flops, inversions, net, None
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return flops, inversions, None, f"net {net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        master = netlist.masters[instance]
        if SCAN_FLOP.match(master) and pin in ("Q", "QN"):
            flops.append(instance)
            inversions += pin == "QN"
            net = netlist.pins[instance].get("SI")
        elif BUFFER.match(master) and pin == "Y":
            net = netlist.pins[instance].get("A")
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = netlist.pins[instance].get("A")
        else:
            return flops, inversions, None, f"net {net} is driven by {instance} ({master}/{pin})"
        if net is None:
            return flops, inversions, None, f"{instance} ({master}) has no input connected"


def prepare(args):
    try:
        outputs = read_library_outputs(args.library)
        netlist = read_netlist(args.netlist, outputs)
    except (OSError, NetlistError) as error:
        print(f"SCAN SHIFT FAIL: {args.netlist}: {error}")
        return 1

    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    chains = []
    owner = {}
    for chain in range(args.chains):
        flops, inversions, source, fault = trace_chain(netlist, chain)
        faults = [fault] if fault else []
        if source is not None and source != f"scan_in[{chain}]":
            faults.append(f"starts at {source}")
        for flop in flops:
            if flop in owner:
                faults.append(f"{flop} is also on chain {owner[flop]}")
            owner.setdefault(flop, chain)
        # Trace order runs from the output back, so the first flop is the last one listed.
        chains.append({"chain": chain, "flops": len(flops), "inversions": inversions,
                       "first": flops[-1] if flops else None, "last": flops[0] if flops else None,
                       "faults": faults})

    missing = sorted(scan_flops - set(owner))
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + args.margin
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(args.chains) for _ in range(cycles + 1)]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "pattern.mem").write_text("".join(f"{word:0{args.chains}b}\n" for word in pattern))
    (out / "chains.json").write_text(json.dumps({
        "netlist": str(args.netlist), "scan_flops": len(scan_flops), "cycles": cycles,
        "missing": missing, "chains": chains}, indent=1) + "\n")
    (out / "cycles").write_text(f"{cycles}\n")

    print(f"scan shift: {len(scan_flops)} scan flops in {args.netlist}, {args.chains} chains of "
          f"{min(chain['flops'] for chain in chains)} to {longest}, {cycles} shift cycles")
    return 0


# Comparison

def compare(args):
    out = Path(args.out)
    try:
        summary = json.loads((out / "chains.json").read_text())
        width = len(summary["chains"])
        pattern = [line.strip() for line in (out / "pattern.mem").read_text().splitlines()]
        dump = [line.strip() for line in Path(args.dump).read_text().splitlines()]
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    cycles = summary["cycles"]
    if len(dump) != cycles or any(len(line) != width for line in dump):
        print(f"SCAN SHIFT FAIL: {args.dump} holds {len(dump)} lines, {cycles} of {width} bits expected")
        return 1

    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'compared':>9} {'wrong':>6} {'unknown':>8}  result")
    for chain in summary["chains"]:
        index = chain["chain"]
        column = width - 1 - index
        length = chain["flops"]
        flip = "1" if chain["inversions"] % 2 else "0"
        compared = wrong = unknown = 0
        first_wrong = None
        if not chain["faults"] and length:
            # dump[k] is scan_out after edge k+1, which shifted in pattern[k].
            for cycle in range(length - 1, cycles):
                seen = dump[cycle][column]
                sent = pattern[cycle + 1 - length][column]
                expected = "1" if sent != flip else "0"
                compared += 1
                if seen not in "01":
                    unknown += 1
                elif seen != expected:
                    wrong += 1
                if seen != expected and first_wrong is None:
                    first_wrong = cycle + 1
        faults = list(chain["faults"])
        if not length and not faults:
            faults.append("no scan flop")
        if wrong or unknown:
            faults.append(f"first miss after shift edge {first_wrong}")
        result = "pass" if not faults else "FAIL: " + "; ".join(faults)
        failed += bool(faults)
        print(f"{index:>5} {length:>6} {chain['inversions']:>10} {compared:>9} {wrong:>6} {unknown:>8}  {result}")

    missing = summary["missing"]
    if missing:
        shown = ", ".join(missing[:5]) + (" ..." if len(missing) > 5 else "")
        print(f"{len(missing)} scan flops are on no chain: {shown}")
    on_chains = sum(chain["flops"] for chain in summary["chains"])
    if failed or missing:
        print(f"SCAN SHIFT FAIL: {failed} of {width} chains fail, {len(missing)} scan flops off the chains "
              f"({summary['netlist']})")
        return 1
    print(f"SCAN SHIFT PASS: {width} chains, {on_chains} of {summary['scan_flops']} scan flops, "
          f"{cycles} shift cycles ({summary['netlist']})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="trace the chains and write the shift pattern")
    step.add_argument("--netlist", required=True)
    step.add_argument("--library", action="append", required=True, help="cell or macro model (Verilog)")
    step.add_argument("--out", required=True)
    step.add_argument("--chains", type=int, default=16)
    step.add_argument("--margin", type=int, default=64, help="shift cycles beyond twice the longest chain")
    step.add_argument("--seed", type=int, default=1)

    step = commands.add_parser("compare", help="compare the simulated scan outputs with the pattern")
    step.add_argument("--out", required=True)
    step.add_argument("--dump", required=True)

    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
