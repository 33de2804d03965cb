#!/usr/bin/env python3
"""Floorplan of Constance-QB on the frozen outline: macros, keep-out and pins, from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW_MACRO = "fakeram_256x128"
WHEEL_MACRO = "fakeram7_64x256"
BANKS = 4
SLICES = 4

# Lengths are in nanometres, the kit's database unit. The outline is the one fixed at RTL
# freeze and no longer follows the netlist, whose cell area moves with every synthesis.
DIE_WIDTH = 403812
DIE_HEIGHT = 289440
CORE_MARGIN = 2160

SLICE_CHANNEL = 12000
SLICE_GAP = 1000
WHEEL_GAP = 1000
# A wheel pair stands over the mouths of one or two slice channels of its row, whose wires
# must leave sideways between the pair and the row. At 5 um that gap overflowed.
WHEEL_ROW_GAP = 10000
WHEEL_CLEARANCE = 6000
# The quote ports fill the west edge of the band, and each lands in an input register with its
# hold buffers. Where the band has no room for staggered pairs (the west side), the south pair
# stands this far from the core edge, so those cells sit in front of their pins and not above
# and below the pair. At 16 um the pair stood over the mouths of two slice channels and the gap
# under it overflowed; at 27.8 um it clears the first channel and covers the second alone.
WHEEL_WEST_ROOM = 27800
# That pair then covers a channel mouth with its east corner 12 um from the next one, and the
# bank's merge logic and the pair's read data leave east under it, so it stands 3 um higher.
# Its gap to the north pair above, which it overlaps in x, is then 0.44 um, inside both halos.
WHEEL_WEST_ROW_GAP = 13000
# Bank 3's pair covers the mouths of two slice channels, whose wires leave east and west
# between the pair and the row. With 10 um there the edges under the pair ran one or two
# tracks over, and nothing stands above the pair.
WHEEL_EAST_ROW_GAP = 14000
KEEPOUT_SIZE = 24000
KEEPOUT_X = 0.4
KEEPOUT_Y = 0.5
MACRO_HALO = 2000
PIN_MARGIN = 1000

# Macro pins sit on the M4 tracks and under the M5 tracks, both 48 nm apart from 12 nm.
SITE_WIDTH = 54
ROW_HEIGHT = 270
MACRO_GRID = 48
PIN_TRACK_OFFSET = 12

FLOP = re.compile(r"^(DFFH|DFFL)(QN|Q)x(\d+)_ASAP7_75t_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify"}


def fail(message):
    sys.exit(f"floorplan: {message}")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# LEF reading

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (um_to_dbu(words[1]), um_to_dbu(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = []
            elif words[0] == "RECT" and pin is not None:
                masters[name]["pins"][pin].append(tuple(um_to_dbu(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def um_to_dbu(text):
    return int(round(float(text) * 1000))


# netlist reading

def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1).lstrip("\\")] = parse_module(match.group(2))
    if top not in modules:
        fail(f"module {top} not found in {path}")
    return modules


def parse_module(body):
    ports = []
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)",
                                   statement, flags=re.S)
            for name in declaration.group(5).split(","):
                name = name.strip().lstrip("\\")
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.append((declaration.group(1), f"{name}[{bit}]"))
                else:
                    ports.append((declaration.group(1), name))
            continue
        if first in KEYWORDS or first.startswith("("):
            continue
        instance = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*\(", statement, flags=re.S)
        if instance:
            instances.append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\").replace(" ", "")))
    return {"ports": ports, "instances": instances}


def flatten(modules, name, prefix, leaves):
    for master, instance in modules[name]["instances"]:
        path = f"{prefix}/{instance}" if prefix else instance
        if master in modules:
            flatten(modules, master, path, leaves)
        else:
            leaves.append((master, path))
    return leaves


def scan_twin(master):
    match = FLOP.match(master)
    if not match:
        return None
    edge = "SDFH" if match.group(1) == "DFFH" else "SDFL"
    return f"{edge}x{match.group(3)}_ASAP7_75t_{match.group(4)}"


# geometry

def snap(value, grid, offset=0, direction=0):
    steps = (value - offset) / grid
    steps = math.floor(steps) if direction < 0 else math.ceil(steps) if direction > 0 else round(steps)
    return int(steps) * grid + offset


def pin_offsets(master):
    rects = [rect for name, rects in master["pins"].items() if name not in ("VDD", "VSS") for rect in rects]
    left = min(rect[0] for rect in rects)
    edge_pins = [rect for rect in rects if rect[0] == left]
    x_center = (edge_pins[0][0] + edge_pins[0][2]) // 2
    y_center = (edge_pins[0][1] + edge_pins[0][3]) // 2
    return x_center, y_center


def macro_origin(master, orientation, x, y, x_direction, y_direction):
    width, height = master["size"]
    x_center, y_center = pin_offsets(master)
    if orientation in ("MY", "R180"):
        x_center = width - x_center
    if orientation in ("MX", "R180"):
        y_center = height - y_center
    x_offset = (PIN_TRACK_OFFSET - x_center) % MACRO_GRID
    y_offset = (PIN_TRACK_OFFSET - y_center) % MACRO_GRID
    return snap(x, MACRO_GRID, x_offset, x_direction), snap(y, MACRO_GRID, y_offset, y_direction)


def overlaps(a, b, clearance=0):
    return (a[0] < b[2] + clearance and b[0] < a[2] + clearance and
            a[1] < b[3] + clearance and b[1] < a[3] + clearance)


def um(value):
    return f"{value / 1000:.3f}"


# pins

def read_pin_order(path, ports):
    edges = []
    placed = set()
    names = [name for _, name in ports]
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("["):
            words = line.strip("[]").split()
            edges.append({"edge": words[0], "layers": words[1:], "pins": []})
            continue
        if not edges:
            fail(f"{path}: pattern {line} comes before any edge")
        pattern = re.compile(line)
        matched = sorted((name for name in names if pattern.fullmatch(name.split("[")[0]) and name not in placed),
                         key=natural_key)
        if not matched:
            fail(f"{path}: pattern {line} matches no port")
        placed.update(matched)
        edges[-1]["pins"].extend(matched)
    missing = [name for name in names if name not in placed]
    if missing:
        fail(f"{path}: {len(missing)} ports have no edge, such as {missing[0]}")
    return edges


def place_pins(edges, band, gap, die):
    commands = []
    for edge in edges:
        pins = edge["pins"]
        if edge["edge"] in ("west", "east"):
            low, high = band[0] + PIN_MARGIN, band[1] - PIN_MARGIN
        elif edge["edge"] == "south":
            low, high = gap[0] + PIN_MARGIN, gap[1] - PIN_MARGIN
        else:
            fail(f"no pin span for edge {edge['edge']}")
        step = (high - low) / len(pins)
        for index, name in enumerate(pins):
            along = int(low + step * (index + 0.5))
            layer = edge["layers"][index % len(edge["layers"])]
            if edge["edge"] == "west":
                location = (0, along)
            elif edge["edge"] == "east":
                location = (die[2], along)
            else:
                location = (along, 0)
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                            f"-location {{{um(location[0])} {um(location[1])}}} -force_to_die_boundary")
    return commands


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="constance_qb")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    modules = read_netlist(args.netlist, args.top)
    leaves = flatten(modules, args.top, "", [])

    # cell area, flops at their scan twin's size
    cell_area = 0
    flops = 0
    for master, path in leaves:
        if master in (ROW_MACRO, WHEEL_MACRO):
            continue
        twin = scan_twin(master)
        counted = twin if twin else master
        if counted not in masters or masters[counted]["size"] is None:
            fail(f"no LEF size for {counted} (instance {path})")
        width, height = masters[counted]["size"]
        cell_area += width * height
        flops += 1 if twin else 0

    # macros by name
    row_pattern = re.compile(r"u_bank(\d)\W(?:.*\W)?u_row_s(\d)_d(\d)\W")
    wheel_pattern = re.compile(r"u_bank(\d)\W(?:.*\W)?u_wheel_h(\d)\W")
    rows, wheels = {}, {}
    for master, path in leaves:
        if master == ROW_MACRO:
            match = row_pattern.search(path)
            if not match:
                fail(f"row macro {path} has no bank, slice and depth in its name")
            rows[tuple(int(group) for group in match.groups())] = path
        elif master == WHEEL_MACRO:
            match = wheel_pattern.search(path)
            if not match:
                fail(f"wheel macro {path} has no bank and half in its name")
            wheels[tuple(int(group) for group in match.groups())] = path
    if len(rows) != BANKS * SLICES * 2 or len(wheels) != BANKS * 2:
        fail(f"found {len(rows)} row and {len(wheels)} wheel macros, expected {BANKS * SLICES * 2} and {BANKS * 2}")

    row_width, row_height = masters[ROW_MACRO]["size"]
    wheel_width, wheel_height = masters[WHEEL_MACRO]["size"]
    macro_area = len(rows) * row_width * row_height + len(wheels) * wheel_width * wheel_height

    # outline
    die = (0, 0, DIE_WIDTH, DIE_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN, DIE_WIDTH - CORE_MARGIN, DIE_HEIGHT - CORE_MARGIN)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    if core_width % SITE_WIDTH or core_height % (2 * ROW_HEIGHT):
        fail(f"core {um(core_width)} x {um(core_height)} um is off the site and row grid")
    utilization = (cell_area + macro_area) / (core_width * core_height)

    slice_width = 2 * row_width + SLICE_CHANNEL
    bank_width = SLICES * slice_width + (SLICES - 1) * SLICE_GAP
    if 2 * bank_width + 4 * MACRO_HALO > core_width:
        fail(f"core width {um(core_width)} um leaves no gap between the banks ({um(bank_width)} um each)")

    # row macros: tiers 0 and 1 north, 2 and 3 south, west to east
    placements = []
    boxes = []
    for (bank, slice_index, depth), path in sorted(rows.items()):
        west = bank % 2 == 0
        north = bank < 2
        bank_x = core[0] if west else core[2] - bank_width
        x = bank_x + slice_index * (slice_width + SLICE_GAP) + depth * (row_width + SLICE_CHANNEL)
        y = core[3] - row_height if north else core[1]
        # The read-data pins take the lower 37 um of the pin edge. The south row stands upside
        # down (R180 and MX) so that they face the band as the north row's do. Upright, they
        # pulled the merge logic to the channel bottoms, whose wires then overflowed there.
        if north:
            orientation = "MY" if depth == 0 else "R0"
        else:
            orientation = "R180" if depth == 0 else "MX"
        flush_west = west and slice_index == 0 and depth == 0
        flush_east = not west and slice_index == SLICES - 1 and depth == 1
        x_direction = 1 if flush_west else -1 if flush_east else 0
        x, y = macro_origin(masters[ROW_MACRO], orientation, x, y, x_direction, -1 if north else 1)
        placements.append((path, x, y, orientation))
        boxes.append((x, y, x + row_width, y + row_height))

    south_top = max(box[3] for box in boxes if box[1] < (core[1] + core[3]) // 2)
    north_bottom = min(box[1] for box in boxes if box[1] > (core[1] + core[3]) // 2)
    band = (south_top, north_bottom)
    south_gap = (max(box[2] for box in boxes if box[2] < (core[0] + core[2]) // 2 and box[1] < band[0]),
                 min(box[0] for box in boxes if box[0] > (core[0] + core[2]) // 2 and box[1] < band[0]))

    # keep-out, placed by the chip from the block's outline
    keepout_x = die[0] + KEEPOUT_X * (die[2] - die[0])
    keepout_y = die[1] + KEEPOUT_Y * (die[3] - die[1])
    keepout = (snap(keepout_x - KEEPOUT_SIZE / 2, SITE_WIDTH, core[0], -1),
               snap(keepout_y - KEEPOUT_SIZE / 2, ROW_HEIGHT, core[1], -1),
               snap(keepout_x + KEEPOUT_SIZE / 2, SITE_WIDTH, core[0], 1),
               snap(keepout_y + KEEPOUT_SIZE / 2, ROW_HEIGHT, core[1], 1))

    # wheel pairs: south pairs toward the core edges, north pairs toward the keep-out, staggered
    # so that no stretch of the band holds two pairs where the room allows
    pair_width = 2 * wheel_width + WHEEL_GAP
    spans = [(core[0], keepout[0] - WHEEL_CLEARANCE), (keepout[2] + WHEEL_CLEARANCE, core[2])]
    centers = {}
    for side, (low, high) in enumerate(spans):
        if high - low < pair_width + 2 * MACRO_HALO:
            fail(f"the band from {um(low)} to {um(high)} um has no room for a wheel pair")
        if high - low >= 2 * (pair_width + 2 * MACRO_HALO):
            quarter = (high - low) // 4
            outer, inner = (low + quarter, high - quarter) if side == 0 else (high - quarter, low + quarter)
        else:
            edge = MACRO_HALO + pair_width // 2
            outer, inner = (low + edge, high - edge) if side == 0 else (high - edge, low + edge)
            if side == 0:
                outer += WHEEL_WEST_ROOM
        centers[2 + side] = outer
        centers[side] = inner
    for (bank, half), path in sorted(wheels.items()):
        north = bank < 2
        x = centers[bank] - pair_width // 2 + half * (wheel_width + WHEEL_GAP)
        if north:
            y = north_bottom - WHEEL_ROW_GAP - wheel_height
        elif bank == 2 and WHEEL_WEST_ROOM:
            y = south_top + WHEEL_WEST_ROW_GAP
        else:
            y = south_top + WHEEL_EAST_ROW_GAP
        orientation = "R0" if half == 0 else "MY"
        x, y = macro_origin(masters[WHEEL_MACRO], orientation, x, y, 0, -1 if north else 1)
        placements.append((path, x, y, orientation))
        boxes.append((x, y, x + wheel_width, y + wheel_height))

    # checks on the arrangement
    for index, box in enumerate(boxes):
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macro {placements[index][0]} leaves the core")
        if overlaps(box, keepout, MACRO_HALO):
            fail(f"macro {placements[index][0]} reaches into the keep-out")
        for other in boxes[index + 1:]:
            if overlaps(box, other):
                fail(f"macro {placements[index][0]} overlaps another macro")
    if not (band[0] + MACRO_HALO < keepout[1] and keepout[3] < band[1] - MACRO_HALO):
        fail("the keep-out does not lie in the central band")

    # pins
    ports = modules[args.top]["ports"]
    edges = read_pin_order(args.pin_order, ports)
    pin_commands = place_pins(edges, band, south_gap, die)

    # outputs
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = "# Generated by flow/floorplan.py from the synthesized netlist; do not edit.\n"
    (out / "floorplan.mk").write_text(
        header +
        f"export DIE_AREA = {' '.join(um(value) for value in die)}\n"
        f"export CORE_AREA = {' '.join(um(value) for value in core)}\n")

    macro_lines = [header, "# macros"]
    for path, x, y, orientation in placements:
        macro_lines.append(f"place_macro -macro_name {{{path}}} -location {{{um(x)} {um(y)}}} -orientation {orientation}")
    macro_lines += ["", "# keep-out: no cells, no macros and no wires on M1 to M4",
                    f"set keepout {{{' '.join(um(value) for value in keepout)}}}",
                    "create_blockage -region $keepout",
                    "set block [ord::get_db_block]",
                    "set tech [ord::get_db_tech]",
                    "set dbu [$tech getDbUnitsPerMicron]",
                    "lassign [lmap value $keepout { expr { round($value * $dbu) } }] x1 y1 x2 y2",
                    "foreach layer {M1 M2 M3 M4} {",
                    "  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2",
                    "}", ""]
    (out / "macros.tcl").write_text("\n".join(macro_lines))
    (out / "pins.tcl").write_text(header + "\n".join(pin_commands) + "\n")

    summary = {
        "die_um": [value / 1000 for value in die],
        "core_um": [value / 1000 for value in core],
        "keepout_um": [value / 1000 for value in keepout],
        "band_um": [value / 1000 for value in band],
        "south_gap_um": [value / 1000 for value in south_gap],
        "utilization": round(utilization, 4),
        "cell_area_um2": round(cell_area / 1e6, 3),
        "macro_area_um2": round(macro_area / 1e6, 3),
        "flops": flops,
        "cells": len(leaves) - len(rows) - len(wheels),
        "macros": [{"name": path, "x_um": x / 1000, "y_um": y / 1000, "orientation": orientation}
                   for path, x, y, orientation in placements],
        "pins": {edge["edge"]: {"layers": edge["layers"], "count": len(edge["pins"])} for edge in edges},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: {len(leaves)} instances, {flops} flops, cell area {cell_area / 1e6:.0f} um2 with scan flops, "
          f"macros {macro_area / 1e6:.0f} um2, core {um(core_width)} x {um(core_height)} um at {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
