#!/usr/bin/env python3
"""Query latency of each bank from the testbench figures of a sign-off report."""

import argparse
import json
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

    if misses:
        print(f"LATENCY FAIL: {'; '.join(misses)} (at most {LIMIT_CYCLES})")
        return 1
    print(f"LATENCY PASS: every bank answers within {LIMIT_CYCLES} cycles, the worst in {max(latencies):g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
