#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from the sign-off reports."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0


def fail(message):
    print(f"ir sum: {message}", file=sys.stderr)
    sys.exit(1)


def rail_drops(report_path):
    """Worst drop in percent of the supply for each rail, from the ir check of one run."""
    path = Path(report_path)
    if not path.is_file():
        fail(f"{path} not found")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        fail(f"{path} has no ir check; was the run limited with --only or --early?")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        # The item reads like "0.41 % (at most 0.5), 1.1 mV at ...".
        match = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?)\s*%", item.get("text", ""))
        if match is None:
            fail(f"{path}: cannot read a drop from {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        fail(f"{path}: the ir check ({ir.get('status')}) gives no drop for any rail")
    return report.get("name", path.parent.name), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="report.json of the partition's run")
    parser.add_argument("top", help="report.json of the top's run")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply")
    args = parser.parse_args()

    partition_name, partition = rail_drops(args.partition)
    top_name, top = rail_drops(args.top)
    if partition.keys() != top.keys():
        fail(f"the rails differ: {partition_name} has {sorted(partition)}, {top_name} has {sorted(top)}")

    # A partition's rails hang from the top's grid, so their drops add.
    failed = False
    for rail in sorted(partition):
        total = partition[rail] + top[rail]
        verdict = "FAIL" if total > args.limit else "pass"
        failed |= total > args.limit
        print(f"ir sum {rail}: {partition_name} {partition[rail]:.3f}% + {top_name} {top[rail]:.3f}% "
              f"= {total:.3f}% of the supply, limit {args.limit:g}%: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
