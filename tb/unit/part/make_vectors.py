#!/usr/bin/env python3
"""Test vectors for the six-partition testbench, from the reference model in model/."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import codes, decoder, ldpc, schedule  # noqa: E402

PARTS = 6
SLOTS = 15
LANES = 90


def hex_lines(values, digits):
    return "".join(f"{v:0{digits}x}\n" for v in values)


def channel(code, info_seed, sigma, amplitude, rng, last_parity=None):
    while True:
        info = rng.integers(0, 2, code.k, dtype=np.uint8) if info_seed else np.zeros(code.k, dtype=np.uint8)
        word = ldpc.encode(code, info)
        # the last parity bit is the one the masked edge leaves out of check 0
        if last_parity is None or word[-1] == last_parity:
            break
        if not info_seed:
            raise SystemExit("the all-zero word has last parity bit 0")
    if len(ldpc.syndrome(code, word)):
        raise SystemExit("encoder produced a word with failing checks")
    u = ldpc.parity_interleave(code, word)
    noisy = amplitude * (1 - 2 * u.astype(np.int64)) + rng.normal(0, sigma, len(u)) if sigma else \
        amplitude * (1 - 2 * u.astype(np.int64))
    raw = np.clip(np.rint(noisy), -32, 31).astype(np.int64)
    return u, raw


def load_writes(raw, groups, rows, rng):
    """Load writes of every partition: word, slot mask and 15 LLRs, in a shuffled order."""
    words = 4 * (groups + rows)
    per_part = [[] for _ in range(PARTS)]
    for w in range(words):
        g, b = divmod(w, 4)
        for d in range(PARTS):
            llr = [int(raw[360 * g + 4 * (SLOTS * d + k) + b]) for k in range(SLOTS)]
            pieces = rng.integers(1, 4)
            owner = rng.integers(0, pieces, SLOTS)
            for piece in range(pieces):
                mask = sum(1 << k for k in range(SLOTS) if owner[k] == piece)
                if mask == 0:
                    continue
                # slots outside the mask carry junk that must not be written
                junk = [int(v) if owner[k] == piece else int(rng.integers(-32, 32)) for k, v in enumerate(llr)]
                packed = sum((v & 0x3F) << (6 * k) for k, v in enumerate(junk))
                per_part[d].append((w, mask, packed))
    for d in range(PARTS):
        # writes to one word keep their order, so shuffle whole groups of words only
        blocks = {}
        for item in per_part[d]:
            blocks.setdefault(item[0] // 8, []).append(item)
        keys = list(blocks)
        rng.shuffle(keys)
        per_part[d] = [item for key in keys for item in blocks[key]]
    return per_part


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", type=int, default=0)
    parser.add_argument("--rate", type=int, default=6)
    parser.add_argument("--sigma", type=float, default=0.0)
    parser.add_argument("--amplitude", type=float, default=12.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=4)
    parser.add_argument("--early-stop", type=int, default=1)
    parser.add_argument("--offset", type=int, default=1)
    parser.add_argument("--half", type=int, default=1)
    parser.add_argument("--sender", type=int, default=2)
    parser.add_argument("--base", type=int, default=5)
    parser.add_argument("--zero-info", action="store_true")
    parser.add_argument("--last-parity", type=int, choices=(0, 1))
    parser.add_argument("out")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    code = codes.code(args.size, args.rate)
    entries = schedule.schedule(code)
    words = schedule.pack(entries)
    block_rows = schedule.block_rows_from_entries(entries)
    groups, rows = code.groups, code.q

    u, raw = channel(code, not args.zero_info, args.sigma, args.amplitude, rng, args.last_parity)
    llr = np.where(raw == -32, -31, raw)
    result = decoder.decode(llr, groups, rows, block_rows, offset=args.offset, limit=args.limit,
                            early_stop=bool(args.early_stop))
    hard = result.hard(len(u))
    hd = decoder.handoff_words(hard, groups)

    os.makedirs(args.out, exist_ok=True)
    params = [groups, rows, len(entries), args.limit, args.early_stop, args.offset, result.iterations,
              int(result.limit), args.half, args.sender, args.base, len(words)]
    with open(os.path.join(args.out, "params.hex"), "w") as f:
        f.write(hex_lines(params, 4))
    with open(os.path.join(args.out, "sched.hex"), "w") as f:
        f.write(hex_lines(words, 16))
    with open(os.path.join(args.out, "clean.hex"), "w") as f:
        f.write(hex_lines([int(c) for c in result.clean], 1))
    writes = load_writes(raw, groups, rows, rng)
    for d in range(PARTS):
        with open(os.path.join(args.out, f"load{d}.hex"), "w") as f:
            f.write(hex_lines([(1 << 127) | (w << 105) | (m << 90) | v for w, m, v in writes[d]], 32))
            f.write(hex_lines([0], 32))
        with open(os.path.join(args.out, f"hd{d}.hex"), "w") as f:
            f.write(hex_lines(hd[d], 15))
    errors = int(np.count_nonzero(hard[:code.k] != u[:code.k]))
    print(f"{code.label}: G={groups} q={rows} entries={len(entries)} last parity={int(u[-1])} "
          f"iterations={result.iterations} "
          f"limit={int(result.limit)} clean={''.join(str(int(c)) for c in result.clean)} "
          f"info errors after decoding={errors}")


if __name__ == "__main__":
    main()
