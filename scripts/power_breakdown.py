#!/usr/bin/env python3
"""Power and area of the cells of a finished layout by group, from the sign-off's power table."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict
from pathlib import Path

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
VTS = ("LVT", "SLVT", "RVT")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_MASTER = re.compile(r"^ICG")
HOLD_NAME = re.compile(r"^hold(\d+)$")
FILL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("CORE", "ANTENNACELL"), ("ENDCAP", None)}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}

# Port and repair buffers by instance name. The remap<N> cells of the placement repair are logic
# gates, not buffers, so they stay with the combinational logic.
REPAIR_PATTERNS = (
    ("input<N>", re.compile(r"^input\d+$")),
    ("output<N>", re.compile(r"^output\d+$")),
    ("eco_port_buf_*", re.compile(r"^eco_port_buf_")),
    ("scan_enable_*_buffer_*", re.compile(r"^scan_enable_(flops|gates)_buffer_")),
    ("scan_out_buffer_*", re.compile(r"^scan_out_buffer_")),
    ("rebuffer<N>", re.compile(r"^rebuffer\d+$")),
    ("load_slew<N>", re.compile(r"^load_slew\d+$")),
    ("split<N>", re.compile(r"^split\d+$")),
    ("wire<N>", re.compile(r"^wire\d+$")),
    ("max_cap<N>", re.compile(r"^max_cap\d+$")),
    ("max_length<N>", re.compile(r"^max_length\d+$")),
)
CLOCK_PATTERNS = (
    ("clkbuf_* (tree)", re.compile(r"^clkbuf_")),
    ("sram_clock_* (SRAM chains)", re.compile(r"^sram_clock_")),
)

# the sign-off's own split of the cells' power, against the groups here
SIGNOFF_SPLIT = {
    "clock_power_mw": ("clock network",),
    "sequential_power_mw": ("registers",),
    "combinational_power_mw": ("combinational logic", "hold buffers", "port and repair buffers",
                               "fill, tap and decap"),
}

GROUPS = ("clock network", "registers", "combinational logic", "hold buffers", "port and repair buffers",
          "fill, tap and decap")
KINDS = ("scan link SI", "SRAM input", "path from an input port", "register D", "other")


class Failure(Exception):
    pass


def listing(counts):
    ordered = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{count} {label}" for label, count in ordered)


def unescape(name):
    return ESCAPE.sub(r"\1", name) if "\\" in name else name


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Failure(f"LEF {path}: {error}")
        macro = pin = None
        for number, raw in enumerate(lines, 1):
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}, "uses": {}}
                continue
            if words == ["END", macro]:
                if masters[macro]["size"] is None or masters[macro]["class"] is None:
                    raise Failure(f"LEF {path}: line {number}: macro {macro} without SIZE or CLASS")
                macro = pin = None
            elif pin is None and words[0] == "CLASS":
                masters[macro]["class"] = (words[1], words[2] if len(words) > 2 else None)
            elif pin is None and words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise Failure(f"LEF {path}: line {number}: unparsed SIZE of {macro}")
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[macro]["pins"][pin] = "INPUT"
                masters[macro]["uses"][pin] = "SIGNAL"
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif pin is not None and words[0] == "USE":
                masters[macro]["uses"][pin] = words[1]
        if macro is not None:
            raise Failure(f"LEF {path}: the file ends inside macro {macro}")
    return masters


def read_power(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"power table {path}: {error}")
    if not lines:
        raise Failure(f"power table {path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise Failure(f"power table {path}: no column {', '.join(missing)} in the header")
    index = [header.index(column) for column in POWER_COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"power table {path}: line {number}: {len(fields)} fields, the header has {len(header)}")
        try:
            values = [float(fields[at]) for at in index[2:]]
        except ValueError:
            raise Failure(f"power table {path}: line {number}: unparsed number in {line[:120]!r}")
        name, cell = fields[index[0]], fields[index[1]]
        if not name or not cell or not all(map(math.isfinite, values)):
            raise Failure(f"power table {path}: line {number}: unparsed, {line[:120]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-18:
            raise Failure(f"power table {path}: line {number}: {name}'s total is not the sum of its parts")
        if name in rows:
            raise Failure(f"power table {path}: line {number}: instance {name} listed twice")
        rows[name] = (cell, values)
    if not rows:
        raise Failure(f"power table {path}: no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"sign-off report {path}: {error}")
    try:
        power = report["checks"]["power"]
        figures = {key: float(power["figures"][key]["value"]) for key in ("power_mw", "macro_power_mw")}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"sign-off report {path}: no figure checks.power.figures.{error} value")
    split = {key: power["figures"][key].get("value") for key in SIGNOFF_SPLIT if key in power["figures"]}
    total = next((item.get("text") for item in power.get("items", []) if item.get("name") == "total"), None)
    return {"name": report.get("name"), "verdict": report.get("verdict"), "status": power.get("status"),
            "total_text": total, "notes": power.get("notes", []), "inputs": report.get("inputs", {}),
            "split": split, **figures}


def read_activity(path):
    activity = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"activity {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            found = ACTIVITY_LINE.match(line)
            if found:
                try:
                    activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise Failure(f"activity {path}: line {number}: unparsed numbers, {line[:120]!r}")
            elif line.startswith("foreach "):
                # the sign-off's own loop that applies the table closes the file
                break
            elif line.strip() and not line.lstrip().startswith("#"):
                raise Failure(f"activity {path}: line {number}: unparsed, {line[:120]!r}")
    if not activity:
        raise Failure(f"activity {path}: no activity line")
    return activity


def read_names(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"instance list {path}: {error}")
    if lines and lines[0].startswith("*SPEF"):
        names, inside = set(), False
        for number, line in enumerate(lines, 1):
            if line.startswith("*NAME_MAP"):
                inside = True
            elif inside and line.startswith("*") and not line[1:2].isdigit():
                break
            elif inside and line.strip():
                words = line.split()
                if len(words) != 2:
                    raise Failure(f"instance list {path}: line {number}: unparsed name map entry {line[:80]!r}")
                names.add(unescape(words[1]))
        kind = "SPEF name map"
    else:
        names = set()
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) > 1:
                raise Failure(f"instance list {path}: line {number}: more than one name, {line[:80]!r}")
            names.update(unescape(word) for word in words)
        kind = "name list"
    if not names:
        raise Failure(f"instance list {path}: no name")
    return names, kind


class Design:
    def __init__(self):
        self.components, self.ports = {}, {}
        self.net_pins, self.pin_net = {}, {}


def read_def(path, with_nets):
    """COMPONENTS of a DEF, and with with_nets its PINS and the connections of its NETS."""
    design = Design()
    section, declared, counts, statement, finished = None, {}, Counter(), [], False
    net = pins = None
    routing = False

    def close_net():
        design.net_pins[net] = pins
        for connection in pins:
            design.pin_net[connection] = net
        counts["NETS"] += 1

    def header(tokens, number):
        nonlocal routing
        index, attributes = 0, False
        while index < len(tokens):
            token = tokens[index]
            if token == "(" and not attributes:
                if tokens[index + 3:index + 4] == [")"]:
                    step = 4
                elif tokens[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                    step = 6
                else:
                    raise Failure(f"DEF {path}: line {number}: unparsed connection of net {net}")
                instance = tokens[index + 1]
                pins.append(("PIN" if instance == "PIN" else unescape(instance), unescape(tokens[index + 2])))
                index += step
            elif token == "+":
                attributes = True
                if index + 1 >= len(tokens):
                    raise Failure(f"DEF {path}: line {number}: '+' without a keyword in net {net}")
                if tokens[index + 1] in WIRING:
                    routing = True
                    return
                index += 2
            elif attributes:
                index += 1
            else:
                raise Failure(f"DEF {path}: line {number}: unparsed, {token} in the connections of net {net}")

    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"DEF {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped or stripped[0] == "#":
                continue

            # top level
            if section is None:
                words = stripped.split()
                if finished:
                    raise Failure(f"DEF {path}: line {number}: statement after END DESIGN")
                if words == ["END", "DESIGN"]:
                    finished = True
                elif words[0] in DEF_SECTIONS:
                    section = words[0]
                    declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                elif words[0] not in DEF_HEADER:
                    raise Failure(f"DEF {path}: line {number}: unparsed, {stripped[:80]!r}")
                continue
            if stripped.startswith("END ") and net is None and not statement:
                if stripped.split() != ["END", section]:
                    raise Failure(f"DEF {path}: line {number}: {stripped} inside {section}")
                if declared[section] is not None and section in ("COMPONENTS", "PINS", "NETS") \
                        and counts[section] != declared[section]:
                    raise Failure(f"DEF {path}: line {number}: {section} holds {counts[section]} statements, "
                                  f"declared {declared[section]}")
                if section == "COMPONENTS" and not with_nets:
                    return design
                section = None
                continue

            # components and pins, one statement at a time
            if section in ("COMPONENTS", "PINS") and (section == "COMPONENTS" or with_nets):
                statement += stripped.split()
                if statement[-1] != ";" and not statement[-1].endswith(";"):
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise Failure(f"DEF {path}: line {number}: unparsed {section} statement, {statement[:4]}")
                name = unescape(statement[1])
                if section == "COMPONENTS":
                    if name in design.components:
                        raise Failure(f"DEF {path}: line {number}: component {name} twice")
                    design.components[name] = statement[2]
                else:
                    at = next((index for index in range(len(statement) - 2)
                               if statement[index] == "+" and statement[index + 1] == "DIRECTION"), None)
                    design.ports[name] = statement[at + 2].rstrip(";") if at is not None else None
                counts[section] += 1
                statement = []

            # nets: connections only, the wiring is skipped
            elif section == "NETS" and with_nets:
                closing = stripped.endswith(";")
                body = stripped[:-1] if closing else stripped
                if net is None:
                    tokens = body.split()
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise Failure(f"DEF {path}: line {number}: unparsed, a net must start with '-': "
                                      f"{stripped[:80]!r}")
                    net, pins, routing = unescape(tokens[1]), [], False
                    header(tokens[2:], number)
                elif routing:
                    if not (body.startswith("NEW ") or body.startswith("+ ") or body == "NEW"):
                        raise Failure(f"DEF {path}: line {number}: unparsed wiring of net {net}, {stripped[:80]!r}")
                else:
                    header(body.split(), number)
                if closing:
                    close_net()
                    net = None
    if section is not None or net is not None or statement:
        raise Failure(f"DEF {path}: the file ends inside {section or 'a statement'}")
    if not finished:
        raise Failure(f"DEF {path}: the file ends without END DESIGN")
    if "COMPONENTS" not in declared:
        raise Failure(f"DEF {path}: no COMPONENTS section")
    if with_nets and ("NETS" not in declared or "PINS" not in declared):
        raise Failure(f"DEF {path}: no {'NETS' if 'NETS' not in declared else 'PINS'} section")
    return design


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while chunk := stream.read(1 << 22):
            digest.update(chunk)
    return digest.hexdigest()


class Table:
    """Text table with aligned columns, whose cells also go to the CSV."""

    def __init__(self, name, headers, records):
        self.name, self.headers, self.rows = name, headers, []
        self.records = records

    def add(self, *cells):
        self.rows.append(list(cells))

    def lines(self, formats):
        text = [list(self.headers)]
        for row in self.rows:
            shown = []
            for column, cell in enumerate(row):
                if isinstance(cell, str):
                    shown.append(cell)
                elif cell is None:
                    shown.append("-")
                else:
                    shape = formats[column] or ("{:d}" if isinstance(cell, int) else "{:.4g}")
                    shown.append(shape.format(cell))
                    if column:
                        self.records.append((self.name, row[0], self.headers[column], cell))
            text.append(shown)
        widths = [max(len(row[column]) for row in text) for column in range(len(self.headers))]
        numeric = [column > 0 and any(not isinstance(row[column], str) for row in self.rows)
                   for column in range(len(self.headers))]
        out = []
        for number, row in enumerate(text):
            cells = [cell.rjust(width) if right else cell.ljust(width)
                     for cell, width, right in zip(row, widths, numeric)]
            out.append("  " + "  ".join(cells).rstrip())
            if number == 0:
                out.append("  " + "  ".join("-" * width for width in widths))
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="the sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json of the same run")
    parser.add_argument("--activity", required=True, help="the sign-off's activity.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the finished layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for SIZE and pins")
    parser.add_argument("--cts-def", required=True, help="DEF after the tree (4_cts.def)")
    parser.add_argument("--route-def", required=True, help="DEF after the route and its ECO (5_route.def)")
    parser.add_argument("--place-def", help="DEF after placement (3_place.def), to tell its hold buffers apart")
    parser.add_argument("--pre-eco-names", help="instances before the routed ECO: a name list, one a line, "
                                                "or the SPEF of 5_2_route_pre_eco")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--out", help="text of the breakdown")
    parser.add_argument("--csv", help="every figure, one a row")
    args = parser.parse_args()
    started = time.monotonic()
    for path in (args.out, args.csv):
        if path:
            Path(path).unlink(missing_ok=True)
    output, records = [], []
    try:
        breakdown(args, output, records, started)
    except Failure as error:
        print("\n".join(output))
        print(f"FAIL  {error}")
        print(f"power-breakdown: FAIL, no breakdown written, {time.monotonic() - started:.1f} s")
        return 1
    text = "\n".join(output) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    if args.csv:
        Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(("table", "row", "column", "value"))
            writer.writerows(records)
    return 0


def breakdown(args, output, records, started):
    say = output.append

    def paragraph(text):
        output.extend(textwrap.wrap(text, 108, initial_indent="  ", subsequent_indent="  ", break_on_hyphens=False))

    # inputs
    masters = read_lef(args.lef)
    power = read_power(args.power)
    report = read_report(args.report)
    activity = read_activity(args.activity)
    design = read_def(args.def_file, True)
    stages = {"cts": read_def(args.cts_def, False).components, "route": read_def(args.route_def, False).components}
    if args.place_def:
        stages["place"] = read_def(args.place_def, False).components
    pre_eco = read_names(args.pre_eco_names) if args.pre_eco_names else None
    digest = sha256(args.def_file)
    components = design.components
    say(f"power-breakdown: {args.def_file}, {len(components)} components, {len(design.net_pins)} nets, "
        f"{len(design.ports)} ports, inputs read in {time.monotonic() - started:.1f} s")
    read_by = [key for key, value in report["inputs"].items() if value == digest]
    say(f"  the DEF is the sign-off's input {read_by[0]} (SHA-256 equal)" if read_by else
        f"  NOTE the DEF is not among the inputs of {args.report} (by SHA-256), so the layout and the power "
        f"table may differ")
    say(f"  sign-off run {args.report}: design {report['name']}, verdict {report['verdict']}, power check "
        f"{report['status']}: {report['total_text']}")
    for note in report["notes"]:
        say(f"  sign-off note: {note}")

    # one layout in the DEF and in the power table
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise Failure(f"{len(unknown)} masters of the DEF are in no LEF given: {' '.join(unknown[:5])}")
    only_def = sorted(set(components) - set(power))
    only_power = sorted(set(power) - set(components))
    if only_def or only_power:
        raise Failure(f"the DEF and the power table list different instances: {len(only_def)} only in the DEF "
                      f"({' '.join(only_def[:3])}), {len(only_power)} only in the power table "
                      f"({' '.join(only_power[:3])})")
    changed = sorted(name for name, master in components.items() if power[name][0] != master)
    if changed:
        raise Failure(f"{len(changed)} instances have another cell in the power table than in the DEF, "
                      f"first {changed[0]}: {power[changed[0]][0]} against {components[changed[0]]}")

    # pins and connectivity helpers
    def pins_of(instance):
        return masters[components[instance]]["pins"]

    def signal_pins(master, direction):
        info = masters[master]
        return [pin for pin, found in info["pins"].items()
                if found == direction and info["uses"][pin] not in ("POWER", "GROUND")]

    buffer_ends = {}
    for master in set(components.values()):
        inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        if BUFFER_MASTER.match(master) and len(inputs) == 1 and len(outputs) == 1:
            buffer_ends[master] = (inputs[0], outputs[0])

    def is_macro(master):
        return masters[master]["class"][0] == "BLOCK"

    def is_gate(master):
        return bool(GATE_MASTER.match(master))

    def is_register(master):
        info = masters[master]
        return info["class"][0] == "CORE" and "CLK" in info["pins"] and not is_gate(master) \
            and info["pins"]["CLK"] == "INPUT"

    def driver(net):
        found = []
        for instance, pin in design.net_pins[net]:
            if instance == "PIN":
                if design.ports.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif pins_of(instance).get(pin) == "OUTPUT":
                found.append((instance, pin))
        return found[0] if len(found) == 1 else None

    def family(master):
        return re.sub(r"x[0-9p]+[A-Za-z]*_ASAP7_75t_(L|SL|R)$", "", master)

    # clock network: from the clock port through buffers, inverters and clock gates
    if ("PIN", args.clock) not in design.pin_net:
        raise Failure(f"clock port {args.clock} is on no net of the DEF")
    clock_cells, gate_parent, register_gate, sram_gate = set(), {}, {}, {}
    other_loads, visited = Counter(), set()
    queue = [(design.pin_net[("PIN", args.clock)], None)]
    while queue:
        net, gate = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in design.net_pins[net]:
            if instance == "PIN":
                if design.ports.get(pin) != "INPUT":
                    other_loads[f"port {pin}"] += 1
                continue
            master = components[instance]
            if masters[master]["pins"].get(pin) == "OUTPUT":
                continue
            if master in buffer_ends and pin == buffer_ends[master][0]:
                clock_cells.add(instance)
                following = design.pin_net.get((instance, buffer_ends[master][1]))
                if following is not None:
                    queue.append((following, gate))
            elif is_gate(master) and pin == "CLK":
                clock_cells.add(instance)
                gate_parent[instance] = gate
                following = design.pin_net.get((instance, "GCLK"))
                if following is not None:
                    queue.append((following, instance))
            elif is_register(master) and pin == "CLK":
                register_gate[instance] = gate
            elif is_macro(master):
                sram_gate[(instance, pin)] = gate
            else:
                other_loads[f"{family(master)} {pin}"] += 1
    if not register_gate:
        raise Failure(f"no register clock pin is reached from port {args.clock}")

    # groups
    def repair_pattern(name):
        return next((label for label, pattern in REPAIR_PATTERNS if pattern.match(name)), None)

    group_of, macros = {}, []
    for name, master in components.items():
        info = masters[master]
        if is_macro(master):
            macros.append(name)
            continue
        if info["class"] in FILL_CLASSES or (info["class"][0], None) in FILL_CLASSES:
            group = "fill, tap and decap"
        elif name in clock_cells or is_gate(master):
            group = "clock network"
        elif HOLD_NAME.match(name):
            group = "hold buffers"
        elif repair_pattern(name):
            group = "port and repair buffers"
        elif is_register(master):
            group = "registers"
        else:
            group = "combinational logic"
        group_of[name] = group
    for group in GROUPS:
        if group not in group_of.values():
            raise Failure(f"group '{group}' is empty in {args.def_file}")
    if not macros:
        raise Failure(f"no macro (LEF CLASS BLOCK) in {args.def_file}")

    def area(name):
        width, height = masters[components[name]]["size"]
        return width * height

    def vt(name):
        found = VT_SUFFIX.search(components[name])
        if not found:
            raise Failure(f"instance {name}: cell {components[name]} has no Vt suffix")
        return VT_NAMES[found.group(1)]

    def sums(names):
        parts = [math.fsum(power[name][1][index] for name in names) * 1e3 for index in range(4)]
        return parts, math.fsum(area(name) for name in names)

    members = defaultdict(list)
    for name, group in group_of.items():
        members[group].append(name)
    cells_total = math.fsum(values[3] for name, (_, values) in power.items() if name in group_of) * 1e3
    macro_liberty, macro_area = sums(macros)

    # power of the whole, as the sign-off adds it and as the table has it
    signoff_cells = report["power_mw"] - report["macro_power_mw"]
    say("")
    say("Power at the sign-off's corner and workload")
    whole = Table("whole", ("figure", "mW"), records)
    whole.add("sign-off total", report["power_mw"])
    whole.add("sign-off macros' part", report["macro_power_mw"])
    whole.add("sign-off cells (total less macros)", signoff_cells)
    whole.add("cells in instances.tsv", cells_total)
    whole.add("macros in instances.tsv (Liberty views)", macro_liberty[3])
    whole.add("sign-off macros less Liberty views", report["macro_power_mw"] - macro_liberty[3])
    output.extend(whole.lines(("", "{:.3f}")))
    if abs(report["macro_power_mw"] - macro_liberty[3]) > 0.0005:
        paragraph(f"The macros' power differs: the sign-off adds {report['macro_power_mw']:.3f} mW for them, "
                  f"while their Liberty views give {macro_liberty[3]:.3f} mW in instances.tsv "
                  f"({report['macro_power_mw'] - macro_liberty[3]:+.3f} mW).")
    if abs(signoff_cells - cells_total) > 1e-3 * max(abs(cells_total), 1e-9):
        raise Failure(f"the cells' power of the sign-off ({signoff_cells:.3f} mW) and of instances.tsv "
                      f"({cells_total:.3f} mW) differ by more than 0.1 %, so they are not of one run")
    paragraph(f"The cells' power agrees within {abs(signoff_cells - cells_total) * 1e3:.3f} uW. Macro figures "
              f"rest on the SRAMs' typical-only views and are estimates.")

    # power by group
    say("")
    say("Cells' power by group (mW)")
    table = Table("power_by_group", ("group", "cells", "internal", "switching", "leakage", "total", "share %"),
                  records)
    grand = [0.0] * 4
    for group in GROUPS:
        parts, _ = sums(members[group])
        grand = [value + part for value, part in zip(grand, parts)]
        table.add(group, len(members[group]), *parts, 100 * parts[3] / cells_total if cells_total else None)
    table.add("cells", len(group_of), *grand, 100.0)
    table.add("macros, Liberty views (estimate)", len(macros), *macro_liberty, None)
    table.add("macros, as the sign-off adds them (estimate)", len(macros), None, None, None,
              report["macro_power_mw"], None)
    output.extend(table.lines(("", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.1f}")))
    if abs(grand[3] - cells_total) > 1e-9 * max(abs(cells_total), 1.0):
        raise Failure(f"the groups add up to {grand[3]:.6f} mW, the cells' total is {cells_total:.6f} mW")
    paragraph(f"The groups add up to the cells' total of instances.tsv ({grand[3]:.6f} mW), as asserted. "
              f"Attribution: an instance's switching power is that of the nets it drives, so a clock net's "
              f"switching, with its wire and the register clock pins on it, is booked on its driver in the clock "
              f"network. The registers' internal power includes that of their clock pins, which instances.tsv "
              f"cannot separate.")
    macro_types = Counter(components[name] for name in macros)
    paragraph(f"Macros: {', '.join(f'{n} {master}' for master, n in sorted(macro_types.items()))}.")
    if report["split"]:
        say("")
        say("The sign-off's own split of the cells' power, against the groups here (mW)")
        table = Table("signoff_split", ("sign-off figure", "sign-off", "groups here", "difference", "groups"),
                      records)
        for key, value in report["split"].items():
            here = math.fsum(sums(members[group])[0][3] for group in SIGNOFF_SPLIT[key])
            table.add(key, float(value), here, here - float(value), ", ".join(SIGNOFF_SPLIT[key]))
        output.extend(table.lines(("", "{:.3f}", "{:.3f}", "{:+.3f}", "")))

    # count, area and Vt mix
    say("")
    say("Cell count, area and Vt mix by group")
    table = Table("area_by_group", ("group", "cells", "area um2", "share %")
                  + tuple(f"{name} n" for name in VTS) + tuple(f"{name} area %" for name in VTS), records)
    cells_area = math.fsum(area(name) for name in group_of)
    vt_all_count, vt_all_area = Counter(), Counter()
    for group in GROUPS:
        counts, areas = Counter(), Counter()
        for name in members[group]:
            counts[vt(name)] += 1
            areas[vt(name)] += area(name)
        vt_all_count.update(counts)
        vt_all_area.update(areas)
        total_area = math.fsum(areas.values())
        table.add(group, len(members[group]), total_area, 100 * total_area / cells_area,
                  *(counts[name] for name in VTS), *(100 * areas[name] / total_area for name in VTS))
    table.add("cells", len(group_of), cells_area, 100.0, *(vt_all_count[name] for name in VTS),
              *(100 * vt_all_area[name] / cells_area for name in VTS))
    table.add("macros", len(macros), macro_area, None, *([None] * 6))
    output.extend(table.lines(("", "{:d}", "{:.2f}", "{:.1f}") + ("{:d}",) * 3 + ("{:.1f}",) * 3))

    say("")
    say("Group rules, first match wins")
    paragraph(f"Macros are the LEF's CLASS BLOCK cells. Fill, tap and decap are CLASS CORE SPACER, CORE WELLTAP, "
              f"CORE ANTENNACELL and ENDCAP. The clock network holds the buffers and inverters reached from port "
              f"{args.clock} up to the register and SRAM clock pins, and every clock gate (ICG*). Hold buffers are "
              f"named hold<N>. Port and repair buffers are named "
              f"{', '.join(label for label, _ in REPAIR_PATTERNS)}. Registers are the other cells with a CLK "
              f"input. Combinational logic is the rest, the remap<N> gates of the placement repair and the tie "
              f"cells included. The Vt comes from the cell name (_ASAP7_75t_L LVT, _SL SLVT, _R RVT).")

    # port and repair buffers by name
    say("")
    say("Port and repair buffers by name pattern")
    table = Table("repair_by_pattern", ("pattern", "cells", "area um2", "total mW", "masters"), records)
    by_pattern = defaultdict(list)
    for name in members["port and repair buffers"]:
        by_pattern[repair_pattern(name)].append(name)
    for label, _ in REPAIR_PATTERNS:
        names = by_pattern.get(label, [])
        parts, total_area = sums(names)
        masters_seen = Counter(family(components[name]) for name in names)
        table.add(label, len(names), total_area, parts[3], listing(masters_seen) or "none")
    output.extend(table.lines(("", "{:d}", "{:.2f}", "{:.3f}", "")))
    taken = Counter(repair_pattern(name) for name in clock_cells if repair_pattern(name))
    if taken:
        say(f"  On the clock network and booked there: {listing(taken)}")

    # clock network
    say("")
    say("Clock network")
    table = Table("clock_network", ("part", "cells", "area um2", "switching mW", "total mW"), records)
    parts_of = defaultdict(list)
    for name in members["clock network"]:
        if is_gate(components[name]):
            label = "clock gates (ICG*)"
        else:
            label = next((label for label, pattern in CLOCK_PATTERNS if pattern.match(name)), None) \
                or f"other buffers and inverters ({repair_pattern(name) or 'netlist names'})"
        parts_of[label].append(name)
    for label in sorted(parts_of):
        parts, total_area = sums(parts_of[label])
        table.add(label, len(parts_of[label]), total_area, parts[1], parts[3])
    output.extend(table.lines(("", "{:d}", "{:.2f}", "{:.3f}", "{:.3f}")))
    unreached_gates = sorted(name for name in members["clock network"]
                             if is_gate(components[name]) and name not in gate_parent)
    registers = members["registers"]
    unclocked = sorted(name for name in registers if name not in register_gate)
    sram_pins = Counter(pin for _, pin in sram_gate)
    say(f"  reached from port {args.clock}: {len(visited)} nets, {len(register_gate)} register clock pins, "
        f"{len(sram_gate)} SRAM pins ({listing(sram_pins) or 'none'}) "
        f"of {len(macros)} macros")
    if other_loads:
        say(f"  other loads on clock nets: {listing(other_loads)}")
    if unreached_gates:
        say(f"  NOTE {len(unreached_gates)} clock gates are not reached from {args.clock}: "
            f"{' '.join(unreached_gates[:5])}")
    if unclocked:
        say(f"  NOTE {len(unclocked)} registers have no clock pin reached from {args.clock}: "
            f"{' '.join(unclocked[:5])}")

    # hold buffers: stage
    holds = sorted(members["hold buffers"], key=lambda name: int(HOLD_NAME.match(name).group(1)))
    for name in holds:
        if components[name] not in buffer_ends:
            raise Failure(f"hold buffer {name} is a {components[name]}, not a buffer")
    number = {name: int(HOLD_NAME.match(name).group(1)) for name in holds}
    stage_of, notes = {}, []
    new_in_route = [name for name in holds if name in stages["route"] and name not in stages["cts"]]
    if pre_eco is not None:
        names, kind = pre_eco
        missing = [name for name in holds if name in stages["cts"] and name not in names]
        if missing:
            raise Failure(f"the {kind} {args.pre_eco_names} lacks {len(missing)} hold buffers of {args.cts_def}, "
                          f"first {missing[0]}, so it does not list the instances before the routed ECO")
        for name in new_in_route:
            stage_of[name] = "after global route" if name in names else "routed ECO"
        notes.append(f"global route against routed ECO by the {kind} {args.pre_eco_names} ({len(names)} names): "
                     f"a hold buffer new in {Path(args.route_def).name} and in the list is the global-route "
                     f"repair's, one not in it the routed ECO's")
    elif new_in_route:
        ordered = sorted(number[name] for name in new_in_route)
        runs = [[ordered[0]]]
        for value in ordered[1:]:
            if value == runs[-1][-1] + 1:
                runs[-1].append(value)
            else:
                runs.append([value])
        if len(runs) != 2:
            raise Failure(f"the {len(new_in_route)} hold buffers new in {args.route_def} form {len(runs)} runs of "
                          f"numbers, so the global-route and the routed ECO's repairs cannot be told apart by "
                          f"number; give --pre-eco-names")
        for name in new_in_route:
            stage_of[name] = "after global route" if number[name] <= runs[0][-1] else "routed ECO"
        notes.append(f"NOTE global route against routed ECO by number, with no instance list: the new hold "
                     f"buffers form two runs, hold{runs[0][0]} to hold{runs[0][-1]} and hold{runs[1][0]} to "
                     f"hold{runs[1][-1]}, taken as the global-route repair's and the ECO's. This rests on the "
                     f"repairs numbering upward and is no proof")
    for name in holds:
        if name in stage_of:
            continue
        if "place" in stages and name in stages["place"]:
            stage_of[name] = "after placement"
        elif name in stages["cts"]:
            stage_of[name] = "after the tree"
        else:
            stage_of[name] = "after the route"
    notes.insert(0, f"after the tree: in {args.cts_def}" + (f", less those already in {args.place_def} (after "
                                                            f"placement)" if "place" in stages else ""))
    notes.append(f"after the route: in the finished layout only, not in {args.route_def}")
    stage_names = (("after placement",) if "place" in stages else ()) + \
        ("after the tree", "after global route", "routed ECO", "after the route")
    for label, components_of in (("placement", stages.get("place")), ("tree", stages["cts"]),
                                 ("route", stages["route"])):
        if components_of is not None:
            present = [name for name in components_of if HOLD_NAME.match(name)]
            gone = sum(name not in components for name in present)
            if gone:
                notes.append(f"{gone} of the {len(present)} hold buffers of the {label} DEF are not in the finished "
                             f"layout")
    if pre_eco is not None:
        ranges = {stage: [number[name] for name in holds if stage_of[name] == stage]
                  for stage in ("after global route", "routed ECO")}
        if all(ranges.values()):
            notes.append(f"numbering: global route hold{min(ranges['after global route'])} to "
                         f"hold{max(ranges['after global route'])}, routed ECO hold{min(ranges['routed ECO'])} to "
                         f"hold{max(ranges['routed ECO'])}; "
                         + ("the list agrees with a split by number" if max(ranges["after global route"])
                            < min(ranges["routed ECO"]) else "the numbers of the two repairs interleave"))

    # hold buffers: the pin each one protects
    hold_set = set(holds)

    def final_loads(name, through_all):
        loads, stack, seen = [], [name], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            sink_pin = buffer_ends[components[current]][1]
            net = design.pin_net.get((current, sink_pin))
            if net is None:
                continue
            for instance, pin in design.net_pins[net]:
                if (instance, pin) == (current, sink_pin):
                    continue
                onward = instance in hold_set or (through_all and instance != "PIN"
                                                  and components[instance] in buffer_ends)
                if onward and pin == buffer_ends[components[instance]][0]:
                    stack.append(instance)
                else:
                    loads.append((instance, pin))
        return loads

    def from_input_port(name):
        net, seen = design.pin_net.get((name, buffer_ends[components[name]][0])), set()
        while net is not None and net not in seen:
            seen.add(net)
            source = driver(net)
            if source is None:
                return False
            if source[0] == "PIN":
                return True
            master = components[source[0]]
            if master not in buffer_ends:
                return False
            net = design.pin_net.get((source[0], buffer_ends[master][0]))
        return False

    def load_kind(instance, pin):
        if instance == "PIN":
            return "other", "output port"
        master = components[instance]
        if master.startswith("SDF") and pin == "SI":
            return "scan link SI", None
        if is_macro(master):
            return "SRAM input", None
        if is_register(master) and pin == "D":
            return "register D", None
        return "other", f"{family(master)} {pin}"

    def classify(name, through_all):
        loads = final_loads(name, through_all)
        if not loads:
            raise Failure(f"hold buffer {name} drives no load")
        found = {load_kind(*load) for load in loads}
        kinds = {kind for kind, _ in found}
        for kind in ("scan link SI", "SRAM input"):
            if kind in kinds:
                return kind, loads, found
        if from_input_port(name):
            return "path from an input port", loads, found
        return ("register D" if "register D" in kinds else "other"), loads, found

    kind_of, narrow_of, other_pins, sram_pins_held, port_loads = {}, {}, Counter(), Counter(), Counter()
    mixed = 0
    for name in holds:
        kind, loads, found = classify(name, True)
        kind_of[name] = kind
        narrow_of[name] = classify(name, False)[0]
        mixed += len({kind_found for kind_found, _ in found}) > 1
        if kind == "SRAM input":
            sram_pins_held.update(re.sub(r"\[\d+\]$", "", pin) for instance, pin in loads
                                  if instance != "PIN" and is_macro(components[instance]))
        elif kind == "path from an input port":
            port_loads.update(kind_found for kind_found, _ in found)
        elif kind == "other":
            other_pins.update(label for _, label in found if label)

    say("")
    say("Hold buffers by stage")
    table = Table("hold_by_stage", ("stage", "buffers", "area um2", "total mW", "numbers"), records)
    for stage in stage_names:
        names = [name for name in holds if stage_of[name] == stage]
        parts, total_area = sums(names)
        span = f"hold{number[names[0]]} to hold{number[names[-1]]}" if names else ""
        table.add(stage, len(names), total_area, parts[3], span)
    output.extend(table.lines(("", "{:d}", "{:.2f}", "{:.3f}", "")))
    for note in notes:
        paragraph(note + ".")

    say("")
    say("Hold buffers by the pin they protect")
    table = Table("hold_by_kind", ("kind", "buffers", "area um2", "internal mW", "switching mW", "leakage mW",
                                   "total mW", "by hold buffers only"), records)
    for kind in KINDS:
        names = [name for name in holds if kind_of[name] == kind]
        parts, total_area = sums(names)
        table.add(kind, len(names), total_area, *parts, sum(1 for name in holds if narrow_of[name] == kind))
    parts, total_area = sums(holds)
    table.add("hold buffers", len(holds), total_area, *parts, len(holds))
    output.extend(table.lines(("", "{:d}", "{:.2f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:d}")))
    changed = sum(1 for name in holds if narrow_of[name] != kind_of[name])
    paragraph(f"Each buffer is followed through further hold buffers, and through any other buffer or inverter "
              f"(the repair's inverter pairs among them), to its final loads. The first kind that matches is taken: "
              f"an SI pin of an SDF* flop, an SRAM pin, a fan-in that reaches an input port back through buffers "
              f"and inverters, a register D pin, other. {mixed} buffers have final loads of more than one kind. "
              f"The last column follows hold buffers alone, which ends {changed} buffers at a buffer or inverter "
              f"and changes their kind.")
    if port_loads:
        paragraph(f"Final loads of the buffers on paths from input ports, by kind: {listing(port_loads)}.")
    if sram_pins_held:
        paragraph(f"SRAM pins behind hold buffers: {listing(sram_pins_held)}.")
    if other_pins:
        paragraph(f"Final loads of the other kind: {listing(other_pins)}.")

    say("")
    say("Hold buffers by stage and kind")
    table = Table("hold_by_stage_kind", ("stage",) + KINDS + ("all",), records)
    for stage in stage_names:
        counts = Counter(kind_of[name] for name in holds if stage_of[name] == stage)
        table.add(stage, *(counts[kind] for kind in KINDS), sum(counts.values()))
    output.extend(table.lines(("",) + ("{:d}",) * (len(KINDS) + 1)))
    for name in holds:
        records.append(("hold_buffer", name, "stage", stage_of[name]))
        records.append(("hold_buffer", name, "kind", kind_of[name]))
        records.append(("hold_buffer", name, "kind_by_hold_buffers_only", narrow_of[name]))
        records.append(("hold_buffer", name, "total_mw", power[name][1][3] * 1e3))

    # clock gates
    clock_key = args.clock
    if clock_key not in activity:
        raise Failure(f"activity: no entry for clock port {args.clock}")
    frequency = activity[clock_key][0] / 2
    if frequency <= 0:
        raise Failure(f"activity: clock port {args.clock} does not toggle")
    gates = sorted(name for name in members["clock network"] if is_gate(components[name]))
    behind = Counter(gate for gate in register_gate.values() if gate is not None)
    say("")
    say(f"Clock gates: registers behind each, and its enable activity (clock {frequency / 1e6:.1f} MHz by the "
        f"activity of {args.clock})")
    table = Table("clock_gates", ("gate", "cell", "registers", "ENA duty", "ENA toggles/cycle",
                                  "GCLK pulses/cycle"), records)
    weighted = pulses = 0.0
    for gate in gates:
        entries = [activity.get(f"{gate}.{pin}") for pin in ("ENA", "GCLK")]
        if None in entries:
            raise Failure(f"activity: no entry for {gate}.{'ENA' if entries[0] is None else 'GCLK'}")
        (density, duty), (gclk_density, _) = entries
        weighted += behind[gate] * duty
        pulses += behind[gate] * gclk_density / 2 / frequency
        table.add(gate, components[gate], behind[gate], duty, density / frequency, gclk_density / 2 / frequency)
    output.extend(table.lines(("", "", "{:d}", "{:.4f}", "{:.4f}", "{:.4f}")))
    gated = sum(behind.values())
    ungated = sum(1 for gate in register_gate.values() if gate is None)
    nested = sum(1 for parent in gate_parent.values() if parent is not None)
    say("")
    say("Clock gating summary")
    table = Table("gating_summary", ("figure", "value"), records)
    table.add("registers", len(registers))
    table.add("registers behind a clock gate", gated)
    table.add("registers on the ungated clock", ungated)
    table.add("registers with no clock from the port", len(unclocked))
    table.add("clock gates", len(gates))
    table.add("clock gates behind another gate", nested)
    table.add("clock gates with no register", sum(1 for gate in gates if not behind[gate]))
    table.add("SRAM clock pins behind a clock gate", sum(1 for gate in sram_gate.values() if gate is not None))
    table.add("gated registers' ENA duty, weighted by registers", weighted / gated if gated else None)
    table.add("gated registers' GCLK pulses per cycle, weighted", pulses / gated if gated else None)
    table.add("registers clocked per cycle, by ENA duty", ungated + weighted)
    table.add("share of registers clocked per cycle, by ENA duty %",
              100 * (ungated + weighted) / len(registers))
    output.extend(table.lines(("", None)))
    paragraph("An ENA duty is the share of time the enable is high, taken as the share of cycles the gate passes "
              "the clock. GCLK pulses per cycle come from the gate's output activity.")
    say("")
    say(f"power-breakdown: done, {len(group_of)} cells and {len(macros)} macros of {args.def_file}, "
        f"{time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    sys.exit(main())
