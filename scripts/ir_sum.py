#!/usr/bin/env python3
"""Adds the static IR drop of the partition to the top's, rail by rail.

    python3 scripts/ir_sum.py PART_REPORT TOP_REPORT [--limit-pct 3.0]

The reports are sign-off's report.json of ldpc_part and bicm_top. Exits 1
when a sum is over the limit or a report, its ir check or a rail's figure is
missing.
"""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at (\S+)")


def drops(path, level):
    """{rail: (percent of the supply, mV, instance)}, or a list of what is missing."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return [f"{level}: cannot read {path} ({error})"]
    check = report.get("checks", {}).get("ir")
    if check is None:
        return [f"{level}: {path} has no ir check" + (" (not run)" if "ir" in report.get("not_run", []) else "")]
    items = {item.get("name"): item for item in check.get("items", [])}
    found, missing = {}, []
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = DROP.match(item.get("text", "")) if item else None
        if item is None or item.get("status") == "error" or not match:
            reason = item.get("text") if item else "; ".join(entry.get("text", "") for entry in items.values()) or "no item"
            missing.append(f"{level}: no drop figure for {rail} ({reason})")
            continue
        found[rail] = (float(match.group(1)), float(match.group(2)), match.group(3))
    return missing or found


def main():
    parser = argparse.ArgumentParser(description="Sums the partition's and the top's static IR drop per rail.")
    parser.add_argument("part_report")
    parser.add_argument("top_report")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    part = drops(args.part_report, "ldpc_part")
    top = drops(args.top_report, "bicm_top")
    missing = [line for result in (part, top) if isinstance(result, list) for line in result]
    if missing:
        for line in missing:
            print(f"missing: {line}")
        print("ir sum FAIL: a figure is missing")
        return 1

    print(f"{'rail':<5} {'ldpc_part':>10} {'bicm_top':>10} {'sum':>8} {'sum mV':>8}  supply")
    over = []
    for rail in RAILS:
        total = part[rail][0] + top[rail][0]
        millivolts = part[rail][1] + top[rail][1]
        supply = 100 * top[rail][1] / top[rail][0] if top[rail][0] else float("nan")
        print(f"{rail:<5} {part[rail][0]:>9.3f}% {top[rail][0]:>9.3f}% {total:>7.3f}% {millivolts:>8.2f}  {supply:.0f} mV")
        if total > args.limit_pct:
            over.append(f"{rail} {total:.3f}%")
    if over:
        print(f"ir sum FAIL: {', '.join(over)} over {args.limit_pct:g}% of the supply")
        return 1
    print(f"ir sum PASS: every rail within {args.limit_pct:g}% of the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
