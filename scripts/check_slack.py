#!/usr/bin/env python3
"""Fail on negative setup slack in a flow report unless signoff/pending lists it."""

import argparse
import re
import sys

KEY = "placed_setup_slack"


def read_figure(text, label):
    match = re.search(rf"^{label}\s+(-?\d+(?:\.\d+)?)\s*$", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"no '{label}' line")
    return float(match.group(1))


def pending_row(path, key):
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return None
    for line in lines:
        words = line.split(None, 1)
        if words and words[0] == key:
            return line
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the flow's placement report")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        text = open(args.report).read()
        wns = read_figure(text, "worst slack max")
        tns = read_figure(text, "tns max")
    except (OSError, ValueError) as error:
        print(f"check_slack: FAIL, cannot read {args.report}: {error}")
        return 1

    print(f"check_slack: placed setup WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    if wns >= 0:
        if pending_row(args.pending, KEY):
            print(f"check_slack: FAIL, slack is met but signoff/pending still lists {KEY}")
            return 1
        print("check_slack: PASS")
        return 0

    row = pending_row(args.pending, KEY)
    if row is None:
        print(f"check_slack: FAIL, negative slack and no '{KEY}' row in {args.pending}")
        return 1
    print(f"check_slack: negative slack is listed: {row}")
    print("check_slack: PASS (listed miss)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
