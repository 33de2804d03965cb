#!/usr/bin/env python3
"""Query latency of each bank from a sign-off report: the bench's figures on the RTL and, where the
run simulated the netlists (its gatesim check), the FIGURE lines of the latency test on each netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

BANKS = 4
LIMIT_CYCLES = 7


def newest_report():
    """The latest build/signoff_*/report.json that ran the bench."""
    found = []
    for path in Path("build").glob("signoff_*/report.json"):
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        if "bench" in report.get("checks", {}):
            found.append((path.stat().st_mtime, path))
    return max(found)[1] if found else None


def bank_figure(figures, bank):
    """The worst of the runs where sign-off gives it, else the figure itself."""
    for name in (f"bench_max_query_latency_bank{bank}_cycles", f"bench_query_latency_bank{bank}_cycles"):
        if name in figures:
            return name, figures[name]
    return None, None


FIGURE = re.compile(r"^FIGURE query_latency_bank(\d+)_cycles (\d+)\s*$")
NETLISTS = ("synth", "final")


def netlist_figures(folder, netlist, misses):
    """Worst query latency of each bank over the latency test's runs on one netlist, or None per bank."""
    logs = sorted((folder / "gatesim" / netlist).glob("run.test=latency.*.log"))
    worst = [None] * BANKS
    if not logs:
        misses.append(f"no latency test log on the {netlist} netlist under {folder / 'gatesim' / netlist}")
        return worst
    for log in logs:
        seen = set()
        for line in log.read_text(errors="replace").splitlines():
            match = FIGURE.match(line)
            if match and int(match.group(1)) < BANKS:
                bank, value = int(match.group(1)), int(match.group(2))
                seen.add(bank)
                worst[bank] = value if worst[bank] is None else max(worst[bank], value)
        for bank in sorted(set(range(BANKS)) - seen):
            misses.append(f"{log.name} on the {netlist} netlist gives no figure for bank {bank}")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="report.json of a sign-off run (default: the newest with a bench)")
    args = parser.parse_args()

    path = Path(args.report) if args.report else newest_report()
    if path is None:
        print("LATENCY FAIL: no build/signoff_*/report.json ran the bench")
        return 1
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"LATENCY FAIL: {path}: unreadable report ({error})")
        return 1
    if "bench" not in checks:
        print(f"LATENCY FAIL: {path}: the run left the bench out")
        return 1
    bench = checks["bench"].get("status")

    misses = []
    if bench != "pass":
        misses.append(f"the bench check is '{bench}'")
    latencies = []
    print(f"{path}:")
    print("RTL (bench):")
    for bank in range(BANKS):
        name, value = bank_figure(figures, bank)
        if name is None:
            misses.append(f"bank {bank} has no latency figure")
            print(f"  bank {bank}: missing")
            continue
        latencies.append(value)
        print(f"  bank {bank}: {value:g} cycles ({name})")
        if value > LIMIT_CYCLES:
            misses.append(f"bank {bank} takes {value:g} cycles")
    if latencies:
        print(f"  max: {max(latencies):g} cycles")

    # the same bench on the netlists, where the run simulated them
    if "gatesim" in checks:
        gatesim = checks["gatesim"].get("status")
        if gatesim != "pass":
            misses.append(f"the gatesim check is '{gatesim}'")
        for netlist in NETLISTS:
            worst = netlist_figures(path.parent, netlist, misses)
            print(f"{netlist} netlist (gatesim, test=latency):")
            for bank, value in enumerate(worst):
                if value is None:
                    print(f"  bank {bank}: missing")
                    continue
                latencies.append(value)
                print(f"  bank {bank}: {value} cycles")
                if value > LIMIT_CYCLES:
                    misses.append(f"bank {bank} takes {value} cycles on the {netlist} netlist")
    else:
        print("  netlists: not simulated in this run (no gatesim check), so RTL figures only")

    if misses:
        print(f"LATENCY FAIL: {'; '.join(misses)} (at most {LIMIT_CYCLES})")
        return 1
    print(f"LATENCY PASS: every bank answers within {LIMIT_CYCLES} cycles, the worst in {max(latencies):g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
