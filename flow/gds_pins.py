#!/usr/bin/env python3
"""Top-level pin shapes of the final GDS copied onto their metal's drawing layer."""

import argparse
import re
import sys

import klayout.db as db

# ASAP7 layer map of the flow: metal M1..M9 on 19, 20, 30, ..., 90; drawing on datatype 0,
# pins on 251; vias V1..V8 on 21, 25, 35, ..., 85.
METALS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
VIAS = [21, 25, 35, 45, 55, 65, 75, 85]
DRAWING = 0
PIN = 251


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.gds}")

    # The DEF's pins arrive on the pin datatype alone, and the router's wire may stop short of
    # the pin's far end, so the port's metal would have a gap there.
    copied = 0
    for metal in METALS:
        pins = top.shapes(layout.layer(metal, PIN))
        drawing = top.shapes(layout.layer(metal, DRAWING))
        for shape in pins.each():
            drawing.insert(shape)
            copied += 1

    # A GDS streamed without the technology LEF loses the router's vias, which the DEF names but
    # does not define, and still opens with warnings only. They come as instances of via cells
    # named after the LEF's vias (VIA12 to VIA89); the grid's own vias are defined in the DEF.
    via_cells = {index for index in top.each_child_cell()
                 if re.fullmatch(r"VIA_VIA\d\d", layout.cell(index).name)
                 and any(layout.cell(index).shapes(layout.layer(via, DRAWING)).size() for via in VIAS)}
    vias = sum(instance.size() for instance in top.each_inst() if instance.cell_index in via_cells)
    print(f"gds_pins: {copied} pin shapes copied to drawing, {vias} routing vias in {args.top}")
    if copied == 0:
        sys.exit("gds_pins: the top cell has no pin shapes")
    if vias == 0:
        sys.exit("gds_pins: the top cell has no routing vias; the GDS was streamed without the technology LEF")
    layout.write(args.gds)


if __name__ == "__main__":
    main()
