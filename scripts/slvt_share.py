#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, against the specification's ceiling."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        raise ValueError(f"COMPONENTS declares {section.group(1)} and holds {len(masters)}")
    return masters


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.DOTALL)
    masters = []
    for match in re.finditer(r"(?:^|;)\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             text):
        if match.group(1) not in NETLIST_WORDS:
            masters.append(match.group(1))
    if not masters:
        raise ValueError("no instances")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="ceiling in percent of standard cells")
    args = parser.parse_args()

    try:
        text = Path(args.design).read_text(errors="replace")
        masters = def_masters(text) if args.design.endswith(".def") else netlist_masters(text)
    except (OSError, ValueError) as error:
        print(f"SLVT SHARE FAIL: {args.design}: {error}")
        return 1

    flavors = Counter()
    excluded = 0
    others = Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match is None:
            others[master] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            excluded += 1
        else:
            flavors[match.group(2)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"SLVT SHARE FAIL: {args.design}: no standard cell")
        return 1

    share = 100.0 * flavors["SL"] / cells
    print(f"{args.design}: {cells} standard cells, LVT {flavors['L']}, SLVT {flavors['SL']}, RVT {flavors['R']}; "
          f"{excluded} tap, fill and decap cells left out")
    if others:
        print("not standard cells: " + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT SHARE {verdict}: {share:.2f}% of standard cells are SLVT, at most {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
