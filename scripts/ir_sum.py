#!/usr/bin/env python3
"""Static IR drop of both levels added together, against the specification's 3% of the supply.

Reads the sign-off reports (report.json) of the top and of the partition and, for each supply net,
adds the top's worst drop (its grid, from the supply pins down to the partition's pins and its own
cells) to the partition's worst drop (its grid, with ideal supplies at its pins). That sum bounds
the drop at any cell inside a partition. Every net must be found in both reports; a missing report,
check or net, or a line that does not parse, fails.

usage: ir_sum.py TOP_REPORT PARTITION_REPORT [--limit PERCENT]
"""
import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at (.+)$")


def drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"IR-SUM FAIL: cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"IR-SUM FAIL: {path} has no ir check with items")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            sys.exit(f"IR-SUM FAIL: {path}: unparsed item {name}: {item.get('text')!r}")
        found[name[5:]] = (float(match.group(1)), float(match.group(2)), match.group(3))
    if not found:
        sys.exit(f"IR-SUM FAIL: {path} has no drop/NET item")
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()
    top_name, top = drops(args.top)
    partition_name, partition = drops(args.partition)
    if set(top) != set(partition):
        sys.exit(f"IR-SUM FAIL: nets differ: {top_name} {sorted(top)}, {partition_name} {sorted(partition)}")
    failed = False
    print(f"{'net':6} {'top %':>9} {'partition %':>12} {'sum %':>9} {'limit %':>8}")
    for net in sorted(top):
        total = top[net][0] + partition[net][0]
        verdict = "pass" if total <= args.limit else "FAIL"
        failed |= total > args.limit
        print(f"{net:6} {top[net][0]:9.4f} {partition[net][0]:12.4f} {total:9.4f} {args.limit:8.2f}  {verdict}"
              f"  (top worst at {top[net][2]}; partition worst at {partition[net][2]})")
    print("IR-SUM FAIL" if failed else "IR-SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
