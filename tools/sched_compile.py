#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import codes, device, schedule  # noqa: E402

WORDS_PER_PARTITION = 512
PARTITIONS = 6


def compile_code(code):
    entries = schedule.schedule(code)
    for t, row in enumerate(schedule.block_rows_from_entries(entries)):
        w2 = sum(e.w2 for e in row)
        if w2 > schedule.W2_PER_BLOCK_ROW:
            raise ValueError(f"{code.name}: block row {t} has {w2} W2 entries, "
                             f"over the limit of {schedule.W2_PER_BLOCK_ROW}")
    return {"code": code, "entries": entries, "words": schedule.pack(entries)}


def capacity_plan(keys=None):
    # place the schedule of every code in one partition, largest first, into the emptiest partition
    keys = keys or codes.ALL_CODES
    compiled = [dict(compile_code(codes.code(*key)), index=i) for i, key in enumerate(keys)]
    free = [WORDS_PER_PARTITION] * PARTITIONS
    placed = []
    for item in sorted(compiled, key=lambda c: (-len(c["words"]), c["index"])):
        partition = max(range(PARTITIONS), key=lambda p: (free[p], -p))
        if free[partition] < len(item["words"]):
            raise ValueError(f"{item['code'].name} does not fit")
        first = WORDS_PER_PARTITION - free[partition]
        free[partition] -= len(item["words"])
        placed.append(dict(item, partition=partition, first=first))
    placed.sort(key=lambda p: p["index"])
    for slot, item in enumerate(placed):
        item["slot"] = slot
    return placed


def slot_values(item):
    c = item["code"]
    return (device.slot_shape(c.size, c.groups, c.q, c.t),
            device.slot_sched(item["first"], item["partition"], len(item["entries"])))


def schedule_writes(item):
    writes = [(device.SCHED_ADDR, (item["partition"] << 12) | item["first"])]
    for word in item["words"]:
        writes.append((device.SCHED_DATA_LO, word & 0xFFFFFFFF))
        writes.append((device.SCHED_DATA_HI, word >> 32))
    return writes


def slot_writes(item):
    shape, sched = slot_values(item)
    base = device.SLOT + 16 * item["slot"]
    return [(base, shape), (base + 4, sched)]


def print_capacity(plan, out=sys.stdout):
    print("slot  code                    partition  first  words  entries", file=out)
    for item in plan:
        c = item["code"]
        print(f"{item['slot']:4}  {c.label:22}  {item['partition']:9}  {item['first']:5}"
              f"  {len(item['words']):5}  {len(item['entries']):7}", file=out)
    used = [0] * PARTITIONS
    for item in plan:
        used[item["partition"]] += len(item["words"])
    print("partition words used: " + ", ".join(f"{p}: {u}/{WORDS_PER_PARTITION}"
                                               for p, u in enumerate(used)), file=out)
    print(f"total {sum(used)} of {PARTITIONS * WORDS_PER_PARTITION} words", file=out)


def main():
    parser = argparse.ArgumentParser(description="schedule compiler for the LDPC partitions")
    parser.add_argument("--size", type=int, choices=(0, 1), help="1 for 64800 bits, 0 for 16200")
    parser.add_argument("--rate", type=int, choices=range(8), help="rate code as in_rate")
    parser.add_argument("--partition", type=int, default=0)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--slot", type=int, default=0)
    parser.add_argument("--capacity", action="store_true", help="print the plan for every code")
    args = parser.parse_args()

    if args.capacity or args.size is None:
        print_capacity(capacity_plan())
        return
    if not codes.valid_descriptor(args.size, args.rate, 0):
        parser.error("rates 1/3 and 2/5 exist only at 16200 bits")
    item = dict(compile_code(codes.code(args.size, args.rate)), partition=args.partition,
                first=args.first, slot=args.slot)
    if args.first + len(item["words"]) > WORDS_PER_PARTITION:
        parser.error("schedule does not fit behind that first word")
    c = item["code"]
    shape, sched = slot_values(item)
    print(f"# {c.label}, {c.source}")
    print(f"# {len(item['entries'])} entries in {len(item['words'])} words")
    print(f"SLOT[{args.slot}].SHAPE = 0x{shape:08x}")
    print(f"SLOT[{args.slot}].SCHED = 0x{sched:08x}")
    for i, word in enumerate(item["words"]):
        print(f"{args.first + i:3} {word:016x}")


if __name__ == "__main__":
    main()
