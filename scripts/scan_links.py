#!/usr/bin/env python3
"""Hold buffers on the scan links of a layout, by how the two flops of a link share the clock tree."""

import argparse
import csv
import sys

COLUMNS = ["capture", "launch", "hold_buffers", "hold_ps", "launch_clock_ps", "capture_clock_ps",
           "length_um", "same_leaf", "same_gate"]
KINDS = [("1", "1", "inside one leaf"), ("0", "1", "between leaves behind one gate"),
         ("0", "0", "between gates")]


def fail(message):
    print(f"scan-links: FAIL  {message}")
    sys.exit(1)


def read_links(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: cannot be read ({error.strerror})")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: line 1: the columns are not {' '.join(COLUMNS)}")
        links = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}: line {number}: {len(row)} fields, not {len(COLUMNS)}")
            link = dict(zip(COLUMNS, row))
            try:
                link["hold_buffers"] = int(link["hold_buffers"])
                for column in ("hold_ps", "launch_clock_ps", "capture_clock_ps", "length_um"):
                    link[column] = float(link[column])
            except ValueError:
                fail(f"{path}: line {number}: unparsed number")
            if link["same_leaf"] not in ("0", "1") or link["same_gate"] not in ("0", "1"):
                fail(f"{path}: line {number}: same_leaf and same_gate must be 0 or 1")
            links.append(link)
    if not links:
        fail(f"{path}: no links")
    return links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("links", help="table written by flow/scan_links.tcl")
    args = parser.parse_args()
    links = read_links(args.links)

    print(f"{'links':<34} {'count':>7} {'buffered':>9} {'buffers':>8} {'skew mean':>10} {'skew max':>9} {'length':>7}")
    for leaf, gate, name in KINDS:
        group = [link for link in links if link["same_leaf"] == leaf and link["same_gate"] == gate]
        if not group:
            print(f"{name:<34} {0:>7}")
            continue
        skews = [link["capture_clock_ps"] - link["launch_clock_ps"] for link in group]
        print(f"{name:<34} {len(group):>7} {sum(1 for link in group if link['hold_buffers']):>9} "
              f"{sum(link['hold_buffers'] for link in group):>8} {sum(skews) / len(skews):>10.1f} "
              f"{max(skews):>9.1f} {sum(link['length_um'] for link in group) / len(group):>7.1f}")
    odd = [link for link in links if link["same_leaf"] == "1" and link["same_gate"] == "0"]
    if odd:
        fail(f"{len(odd)} links share a leaf but not a gate, which the table cannot hold")
    total = sum(link["hold_buffers"] for link in links)
    worst = min(links, key=lambda link: link["hold_ps"])
    print(f"scan-links: {len(links)} links, {total} hold buffers on them; worst hold {worst['hold_ps']:.2f} ps "
          f"at {worst['capture']}/SI from {worst['launch']}")

    print("capture clock later than launch (ps)   links  buffered")
    buckets = {}
    for link in links:
        skew = link["capture_clock_ps"] - link["launch_clock_ps"]
        bucket = int(skew // 5) * 5
        count, buffered = buckets.get(bucket, (0, 0))
        buckets[bucket] = (count + 1, buffered + (link["hold_buffers"] > 0))
    for bucket in sorted(buckets):
        print(f"  {bucket:>5} to {bucket + 5:>4}                      {buckets[bucket][0]:>6} {buckets[bucket][1]:>9}")


if __name__ == "__main__":
    main()
