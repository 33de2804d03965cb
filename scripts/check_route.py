#!/usr/bin/env python3
"""Fail on router DRC markers or negative routed slack that signoff/pending does not list."""

import argparse
import re
import sys

DRC_KEY = "router_drc"
SLACK_KEY = "routed_slack"
CORNERS = ("slow", "fast")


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


def judge(problem, key, pending):
    """problem is a description of what fails, or empty when nothing does."""
    row = pending_row(pending, key)
    if problem and row is None:
        print(f"check_route: FAIL, {problem} and no '{key}' row in {pending}")
        return False
    if problem:
        print(f"check_route: {problem} is listed: {row}")
        return True
    if row is not None:
        print(f"check_route: FAIL, nothing fails under the '{key}' row of {pending}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="the router's final DRC report")
    parser.add_argument("--slack", required=True, help="the finished layout's slack lines")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        drc_text = open(args.drc).read()
        slack_text = open(args.slack).read()
    except OSError as error:
        print(f"check_route: FAIL, {error}")
        return 1

    markers = len(re.findall(r"^violation type:", drc_text, re.MULTILINE))
    if drc_text.strip() and markers == 0:
        print(f"check_route: FAIL, {args.drc} is not empty but holds no marker that can be read")
        return 1

    figures = {}
    for corner, setup, hold in re.findall(
            r"^slack \S+ (\w+) setup (-?\d+(?:\.\d+)?) hold (-?\d+(?:\.\d+)?)\s*$", slack_text, re.MULTILINE):
        figures[corner] = (float(setup), float(hold))
    missing = [corner for corner in CORNERS if corner not in figures]
    if missing:
        print(f"check_route: FAIL, no slack line for {', '.join(missing)} in {args.slack}")
        return 1

    print(f"check_route: router DRC markers {markers}")
    for corner in CORNERS:
        setup, hold = figures[corner]
        print(f"check_route: {corner} setup {setup:.1f} ps, hold {hold:.1f} ps")
    negative = [f"{corner} {kind}" for corner in CORNERS
                for kind, value in zip(("setup", "hold"), figures[corner]) if value < 0]

    passed = judge(f"{markers} router DRC markers" if markers else "", DRC_KEY, args.pending)
    passed &= judge(f"negative slack ({', '.join(negative)})" if negative else "", SLACK_KEY, args.pending)
    print("check_route: PASS" if passed else "check_route: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
