#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import codes, schedule  # noqa: E402


def weight2(code):
    # circulants of one column group that share a block row: (row, group, shifts, same sub-column)
    found = []
    for t, row in enumerate(code.block_rows()):
        shifts = collections.defaultdict(list)
        for g, a in row:
            shifts[g].append(a)
        for g, values in sorted(shifts.items()):
            if len(values) > 1:
                same = len({a % 4 for a in values}) < len(values)
                found.append((t, g, values, same))
    return found


def w2_per_block_row(code):
    # entries with W2 set in each block row of the compiled schedule
    rows = schedule.block_rows_from_entries(schedule.schedule(code))
    return [sum(e.w2 for e in row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description="weight-2 circulants of the DVB-T2 codes")
    parser.add_argument("--summary", action="store_true", help="one line a code")
    args = parser.parse_args()
    for key in codes.ALL_CODES:
        c = codes.code(*key)
        found = weight2(c)
        same = sum(1 for f in found if f[3])
        most = max(w2_per_block_row(c))
        print(f"{c.label}: {len(found)} multiple circulants, {same} on one sub-column (W2), "
              f"at most {most} W2 entries in a block row")
        if args.summary:
            continue
        for t, g, values, same in found:
            kind = "same sub-column, W2" if same else "different sub-columns"
            weight = f"weight {len(values)}"
            print(f"  block row {t:3}  group {g:3}  shifts {' '.join(str(a) for a in values):16}  {weight}, {kind}")


if __name__ == "__main__":
    main()
