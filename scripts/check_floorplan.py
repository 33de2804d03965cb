#!/usr/bin/env python3
"""Holds the floorplan and the placed layout of Constance-QB to the plan's targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = (61.0, 63.0)
KEEPOUT_SIZE = 24.0
KEEPOUT_AT = (0.4, 0.5)
KEEPOUT_TOLERANCE = 0.3
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SLICE_CHANNEL = (11.8, 12.2)
CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_SIDES = [
    (r"quote\d_", "west", {"M4", "M6"}),
    (r"(query|resp|tob)_", "east", {"M4", "M6"}),
    (r"(reg_|tick$|clk$|rst_n$|scan_)", "south", {"M5", "M7"}),
]
ROW_MACRO = "fakeram_256x128"
WHEEL_MACRO = "fakeram7_64x256"
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.misses += 1


# LEF

def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": ""}
            elif name and words and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and len(words) >= 4 and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return masters


# DEF

def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "blockages": [], "nets": {}}

    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for statement in section(text, "BLOCKAGES"):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        box = [float(value) / units for value in rect.groups()] if rect else None
        if re.match(r"-\s+PLACEMENT", statement):
            soft = re.search(r"\+\s+(SOFT|PARTIAL)", statement) is not None
            design["blockages"].append(("placement" if not soft else "soft", box))
        else:
            layer = re.match(r"-\s+LAYER\s+(\S+)", statement)
            design["blockages"].append((layer.group(1) if layer else "?", box))

    design["wire_layers"] = set()
    for statement in section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, flags=re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip().startswith("-")]


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in SWAPPED_ORIENTS:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, tolerance):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance and
            outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def is_tap(master):
    return master["class"].startswith("CORE WELLTAP") or master["class"].startswith("ENDCAP")


# settings

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# checks

def check_utilization(report, design, masters, core):
    cell_area = 0.0
    macro_area = 0.0
    plain_flops = []
    scan_flops = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            report.check("utilization", False, f"no LEF size for {component['master']}")
            return
        if is_tap(master):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
        if re.match(r"SDF[HL]x", component["master"]):
            scan_flops += 1
        elif re.match(r"DFF", component["master"]) and not component["master"].startswith("DFFASR"):
            plain_flops.append(name)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check("scan swap", scan_flops > 0 and not plain_flops,
                 f"{scan_flops} scan flops, {len(plain_flops)} plain flops left"
                 + (f" such as {plain_flops[0]}" if plain_flops else ""))
    report.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{utilization:.2f}% after the scan swap (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core_area:.0f} um2), target {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%")


def check_keepout(report, design, masters, core):
    width = core[2] - core[0]
    height = core[3] - core[1]
    center_x = core[0] + KEEPOUT_AT[0] * width
    center_y = core[1] + KEEPOUT_AT[1] * height
    keepout = (center_x - KEEPOUT_SIZE / 2, center_y - KEEPOUT_SIZE / 2,
               center_x + KEEPOUT_SIZE / 2, center_y + KEEPOUT_SIZE / 2)
    where = f"({keepout[0]:.2f} {keepout[1]:.2f}) to ({keepout[2]:.2f} {keepout[3]:.2f})"
    placement = [box for kind, box in design["blockages"] if kind == "placement" and box]
    report.check("keep-out placement blockage", any(covers(box, keepout, KEEPOUT_TOLERANCE) for box in placement),
                 f"hard placement blockage over {where}")
    for layer in KEEPOUT_LAYERS:
        routing = [box for kind, box in design["blockages"] if kind == layer and box]
        report.check(f"keep-out routing blockage {layer}",
                     any(covers(box, keepout, KEEPOUT_TOLERANCE) for box in routing),
                     f"{len(routing)} blockages on {layer}")
    inside = [name for name, component in design["components"].items()
              if component["placed"] and overlap(box_of(component, masters), keepout)]
    report.check("keep-out empty", not inside,
                 f"{len(inside)} cells or macros inside" + (f", such as {inside[0]}" if inside else ""))


def macro_layout(design, masters):
    rows, wheels = {}, {}
    for name, component in design["components"].items():
        if component["master"] == ROW_MACRO:
            match = re.search(r"u_bank(\d)\W+(?:.*\W)?u_row_s(\d)_d(\d)\W", name)
            if match:
                rows[tuple(int(group) for group in match.groups())] = (name, component, box_of(component, masters))
        elif component["master"] == WHEEL_MACRO:
            match = re.search(r"u_bank(\d)\W+(?:.*\W)?u_wheel_h(\d)\W", name)
            if match:
                wheels[tuple(int(group) for group in match.groups())] = (name, component, box_of(component, masters))
    return rows, wheels


def check_macros(report, design, masters, core):
    rows, wheels = macro_layout(design, masters)
    report.check("macros found", len(rows) == 32 and len(wheels) == 8,
                 f"{len(rows)} row macros and {len(wheels)} wheel macros by name")
    if len(rows) != 32 or len(wheels) != 8:
        return None
    misses = []
    middle = (core[1] + core[3]) / 2
    for bank in range(4):
        for slice_index in range(4):
            west_name, west, west_box = rows[(bank, slice_index, 0)]
            east_name, east, east_box = rows[(bank, slice_index, 1)]
            if west_box[0] > east_box[0]:
                west_name, west, west_box, east_name, east, east_box = east_name, east, east_box, west_name, west, west_box
            # pins sit on the left edge in R0, so the west macro must be mirrored
            if west["orient"] not in ("FN", "FS") or east["orient"] not in ("N", "S"):
                misses.append(f"{west_name} {west['orient']} and {east_name} {east['orient']} do not face")
            channel = east_box[0] - west_box[2]
            if not SLICE_CHANNEL[0] <= channel <= SLICE_CHANNEL[1]:
                misses.append(f"channel of bank {bank} slice {slice_index} is {channel:.2f} um")
            north = west_box[1] > middle
            if north != (bank < 2):
                misses.append(f"bank {bank} slice {slice_index} is in the wrong row")
    west_edge = min(box[2][0] for box in rows.values())
    east_edge = max(box[2][2] for box in rows.values())
    if west_edge - core[0] > 0.1 or core[2] - east_edge > 0.1:
        misses.append(f"macro rows end {west_edge - core[0]:.3f} and {core[2] - east_edge:.3f} um from the core edges")
    report.check("macro orientation", not misses,
                 "slice pairs face across their channels, rows flush with the core" if not misses else "; ".join(misses[:4]))

    south_top = max(entry[2][3] for entry in rows.values() if entry[2][1] < middle)
    north_bottom = min(entry[2][1] for entry in rows.values() if entry[2][1] > middle)
    south = [entry[2] for key, entry in rows.items() if key[0] >= 2]
    gap = (max(box[2] for box in south if box[2] < (core[0] + core[2]) / 2),
           min(box[0] for box in south if box[0] > (core[0] + core[2]) / 2))
    return {"band": (south_top, north_bottom), "gap": gap}


def check_pins(report, design, layout):
    die = design["die"]
    misses = []
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        expected = next(((side, layers) for pattern, side, layers in PIN_SIDES if re.match(pattern, base)), None)
        if expected is None:
            misses.append(f"{name} has no side")
            continue
        if pin["x"] is None:
            misses.append(f"{name} is not placed")
            continue
        side = ("west" if pin["x"] <= die[0] + 0.5 else "east" if pin["x"] >= die[2] - 0.5 else
                "south" if pin["y"] <= die[1] + 0.5 else "north" if pin["y"] >= die[3] - 0.5 else "inside")
        if side != expected[0]:
            misses.append(f"{name} on the {side} edge")
        elif pin["layer"] not in expected[1]:
            misses.append(f"{name} on {pin['layer']}")
        elif layout and side in ("west", "east") and not layout["band"][0] <= pin["y"] <= layout["band"][1]:
            misses.append(f"{name} outside the central band")
        elif layout and side == "south" and not layout["gap"][0] <= pin["x"] <= layout["gap"][1]:
            misses.append(f"{name} outside the gap between the south banks")
        counts[side] += 1
    report.check("pin sides", not misses and sum(counts.values()) > 0,
                 ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) if not misses
                 else f"{len(misses)} misses: " + "; ".join(misses[:4]))


def check_chains(report, design):
    components = design["components"]
    scan_inputs = defaultdict(list)
    ports = defaultdict(list)
    repeaters = defaultdict(list)
    outputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                ports[net].append(pin)
                continue
            master = components[inst]["master"] if inst in components else ""
            if re.match(r"SDF[HL]x", master) and pin == "SI":
                scan_inputs[net].append(inst)
            elif re.match(r"SDF[HL]x", master) and pin == "QN":
                outputs[inst] = net
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                repeaters[net].append(inst)
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "Y":
                outputs[inst] = net

    # what a net reaches through buffers and inverters, with the polarity it arrives at
    def reach(net):
        flops, names = [], []
        frontier = [(net, False)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            flops += [(flop, inverted) for flop in scan_inputs.get(current, [])]
            names += [(name, inverted) for name in ports.get(current, [])]
            for repeater in repeaters.get(current, []):
                if repeater in outputs:
                    flip = "INV" in components[repeater]["master"]
                    frontier.append((outputs[repeater], inverted != flip))
        return flops, names

    scan_flops = {name for name, component in components.items() if re.match(r"SDF[HL]x", component["master"])}
    other_flops = [name for name, component in components.items()
                   if re.match(r"DFF", component["master"]) and name not in scan_flops]
    on_chain = set()
    misses = []
    lengths = []
    for chain in range(CHAINS):
        start = next((net for net, names in ports.items() if f"scan_in[{chain}]" in names), None)
        if start is None:
            misses.append(f"scan_in[{chain}] has no net")
            continue
        net = start
        length = 0
        while True:
            flops, names = reach(net)
            if len(flops) > 1:
                misses.append(f"net {net} reaches {len(flops)} scan inputs")
                break
            if not flops:
                if (f"scan_out[{chain}]", False) not in names:
                    misses.append(f"chain {chain} ({length} flops) does not end at scan_out[{chain}]")
                break
            flop, inverted = flops[0]
            if inverted:
                misses.append(f"{flop} takes its scan input inverted")
                break
            if flop in on_chain:
                misses.append(f"{flop} is on two chains or a loop")
                break
            on_chain.add(flop)
            length += 1
            net = outputs.get(flop)
            if net is None:
                misses.append(f"{flop} has no QN net")
                break
        lengths.append(length)
    off_chain = scan_flops - on_chain
    if off_chain:
        misses.append(f"{len(off_chain)} scan flops on no chain, such as {sorted(off_chain)[0]}")
    if not all(components[name]["master"].startswith("DFFASR") for name in other_flops):
        misses.append("flops other than the synchronizer's are left off")
    detail = (f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{len(on_chain)} of {len(scan_flops)} scan flops on them; left off: "
              f"{', '.join(sorted(components[name]['master'] for name in other_flops)) or 'none'}")
    report.check("scan chains", not misses and len(lengths) == CHAINS, detail if not misses else "; ".join(misses[:4]))


def check_layers(report, settings, design):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check("signal layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"settings route signals on {low} to {high}, allowed M1 to M7")
    above = sorted({layer for layer in design["wire_layers"] if layer not in SIGNAL_LAYERS})
    report.check("signal wires", not above,
                 f"wires of signal nets on {', '.join(sorted(design['wire_layers'])) or 'no layer yet'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage, after the scan swap")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--area", required=True, help="the generated die and core settings")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_masters(args.lef)
        settings = read_settings(args.config)
        area = read_settings(args.area)
        core = [float(value) for value in area["CORE_AREA"].split()]
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed_def)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    check_utilization(report, floorplan, masters, core)
    check_keepout(report, placed, masters, core)
    layout = check_macros(report, placed, masters, core)
    check_pins(report, placed, layout)
    check_chains(report, placed)
    check_layers(report, settings, placed)
    print(f"{report.misses} misses" if report.misses else "floorplan targets met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
