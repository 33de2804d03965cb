#!/usr/bin/env python3
"""How far each repair's slack estimate fell from the finished layout's and the sign-off's slack."""

import argparse
import math
import sys
from pathlib import Path

KEY_COLUMNS = ["endpoint", "kind", "driver", "driver_cell"]
VALUE_COLUMNS = {"hold_fast": "hold at FF", "setup_slow": "setup at SS"}
KINDS = {"register", "clock_gate", "sram", "output"}
PERCENTILES = (0.1, 1.0, 5.0, 50.0)


class TableError(Exception):
    pass


def read_table(path):
    """Rows of one endpoint table: {endpoint: {column: value}}; a slack the timer did not find is None."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"{path}: cannot be read ({error.strerror})")
    if not lines:
        raise TableError(f"{path}: empty")
    header = lines[0].split("\t")
    values = header[len(KEY_COLUMNS):]
    if header[:len(KEY_COLUMNS)] != KEY_COLUMNS:
        raise TableError(f"{path}: line 1: header does not begin with {' '.join(KEY_COLUMNS)}")
    unknown = [column for column in values if column not in VALUE_COLUMNS]
    if unknown or not values or len(set(values)) != len(values):
        raise TableError(f"{path}: line 1: cannot read the columns {' '.join(values) or '(none)'}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}: line {number}: {len(fields)} fields, the header has {len(header)}")
        endpoint, kind, driver, cell = fields[:len(KEY_COLUMNS)]
        if not endpoint or kind not in KINDS:
            raise TableError(f"{path}: line {number}: unparsed endpoint or kind '{kind}'")
        if endpoint in rows:
            raise TableError(f"{path}: line {number}: endpoint {endpoint} appears twice")
        row = {"kind": kind, "driver": (driver, cell)}
        for column, text in zip(values, fields[len(KEY_COLUMNS):]):
            if text == "-":
                row[column] = None
                continue
            try:
                row[column] = float(text)
            except ValueError:
                row[column] = math.nan
            if not math.isfinite(row[column]):
                raise TableError(f"{path}: line {number}: {column} '{text}' is not a slack")
        rows[endpoint] = row
    if not rows:
        raise TableError(f"{path}: no endpoint rows")
    return values, rows


def read_source(label, paths):
    """One source of slack from one or more tables, each adding columns of its own."""
    columns, merged = [], {}
    for path in paths:
        values, rows = read_table(path)
        twice = [column for column in values if column in columns]
        if twice:
            raise TableError(f"{label}: column {twice[0]} comes from more than one table")
        if merged and set(rows) != set(merged):
            raise TableError(f"{label}: {path} lists other endpoints than {paths[0]}")
        for endpoint, row in rows.items():
            merged.setdefault(endpoint, {"kind": row["kind"], "driver": row["driver"]})
            merged[endpoint].update({column: row[column] for column in values})
        columns.extend(values)
    missing = [column for column in VALUE_COLUMNS if column not in columns]
    if missing:
        raise TableError(f"{label}: no table holds the column {missing[0]}")
    return merged


def percentile(ordered, share):
    """Linear interpolation between the closest ranks, as most tools compute it."""
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def distribution(errors):
    ordered = sorted(value for value, _ in errors)
    figures = {"count": len(ordered), "mean": sum(ordered) / len(ordered), "min": ordered[0]}
    figures.update({f"p{share:g}": percentile(ordered, share) for share in PERCENTILES})
    return figures


def format_row(label, figures):
    if figures is None:
        return f"  {label:<34} {'0':>6}"
    cells = [f"{figures['count']:>6}", f"{figures['mean']:>7.2f}"]
    cells += [f"{figures[f'p{share:g}']:>7.2f}" for share in PERCENTILES]
    cells.append(f"{figures['min']:>7.2f}")
    return f"  {label:<34} " + " ".join(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", nargs="+", required=True, help="table after the tree's repair")
    parser.add_argument("--global-route", nargs="+", required=True, help="table after the global route's repair")
    parser.add_argument("--final", nargs="+", required=True, help="finished layout on the flow's extraction")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off extraction, one table a corner")
    parser.add_argument("--hold-target", type=float, default=15.0, help="hold slack the repairs aim at, ps (15)")
    parser.add_argument("--near-hold", type=float, default=15.0,
                        help="an endpoint is near when its stage hold slack is below the target plus this, ps (15)")
    parser.add_argument("--near-setup", type=float, default=60.0,
                        help="an endpoint is near when its stage setup slack is below this, ps (60)")
    parser.add_argument("--tail", type=int, default=8, help="endpoints listed at each tail")
    args = parser.parse_args()

    sources = {}
    try:
        for label, paths in (("tree", args.tree), ("global route", args.global_route),
                             ("final", args.final), ("sign-off", args.signoff)):
            sources[label] = read_source(label, paths)
    except TableError as error:
        print(f"FAIL  {error}")
        print("hold-margins: FAIL")
        return 1

    joined = sorted(set.intersection(*(set(rows) for rows in sources.values())))
    for label, rows in sources.items():
        print(f"{label:<13} {len(rows):>6} endpoints, {len(rows) - len(joined)} outside the join")
    if not joined:
        print("FAIL  the four tables have no endpoint in common")
        print("hold-margins: FAIL")
        return 1
    print(f"joined        {len(joined):>6} endpoints")

    final, signoff = sources["final"], sources["sign-off"]
    differ = [name for name in joined if final[name]["driver"] != signoff[name]["driver"]]
    if differ:
        print(f"note: {len(differ)} endpoints have another driver at sign-off than in the finished layout,"
              f" first {differ[0]}")

    # Slack of the finished layout at FF against the repairs' hold target
    print()
    print("Hold slack at FF of the finished layout")
    for label, rows in (("flow's extraction", final), ("sign-off extraction", signoff)):
        slacks = [rows[name]["hold_fast"] for name in joined if rows[name]["hold_fast"] is not None]
        if not slacks:
            print(f"FAIL  no endpoint has hold_fast in the {label}")
            print("hold-margins: FAIL")
            return 1
        counts = ", ".join(f"{sum(value < bound for value in slacks)} below {bound:g} ps" for bound in (15, 10, 5, 0))
        print(f"  {label:<21} {len(slacks)} endpoints, worst {min(slacks):.2f} ps: {counts}")

    header = (f"  {'':<34} {'count':>6} {'mean':>7} " + " ".join(f"{'p' + format(share, 'g'):>7}" for share in PERCENTILES)
              + f" {'min':>7}")
    failed = False
    for column, title in VALUE_COLUMNS.items():
        print()
        print(f"Error of {title} (later slack - stage estimate, ps; negative: the estimate was optimistic)")
        print(header)
        offset = [(signoff[name][column] - final[name][column], name) for name in joined
                  if signoff[name][column] is not None and final[name][column] is not None]
        if not offset:
            print(f"FAIL  no endpoint has {column} in both the finished layout and the sign-off")
            failed = True
            continue
        bound = args.hold_target + args.near_hold if column == "hold_fast" else args.near_setup
        print(format_row("sign-off - finished, all", distribution(offset)))
        close = [(error, name) for error, name in offset if final[name][column] < bound]
        print(format_row(f"sign-off - finished, finished < {bound:g}", distribution(close) if close else None))
        for error, name in sorted(close)[:args.tail]:
            print(f"      {error:>8.2f}  {name} ({final[name]['kind']}, finished {final[name][column]:.2f},"
                  f" sign-off {signoff[name][column]:.2f})")
        for stage in ("tree", "global route"):
            rows = sources[stage]
            changed = [name for name in joined if rows[name]["driver"] != final[name]["driver"]]
            kept = [name for name in joined if rows[name]["driver"] == final[name]["driver"]
                    and rows[name][column] is not None]
            unset = len(joined) - len(changed) - len(kept)
            near = [name for name in kept if rows[name][column] < bound]
            print(f"  {stage}: {len(changed)} endpoints with another driver in the finished layout left out,"
                  f" {unset} without {column}, {len(near)} of {len(kept)} near (stage slack < {bound:g} ps)")
            for later, later_label in ((final, "finished"), (signoff, "sign-off")):
                for group, names in (("all", kept), ("near", near)):
                    errors = [(later[name][column] - rows[name][column], name) for name in names
                              if later[name][column] is not None]
                    label = f"{later_label} - {stage}, {group}"
                    print(format_row(label, distribution(errors) if errors else None))
                    if group == "near" and errors:
                        for error, name in sorted(errors)[:args.tail]:
                            print(f"      {error:>8.2f}  {name} ({rows[name]['kind']}, stage {rows[name][column]:.2f},"
                                  f" finished {final[name][column] if final[name][column] is not None else '-'},"
                                  f" sign-off {signoff[name][column] if signoff[name][column] is not None else '-'})")
    if failed:
        print("hold-margins: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
