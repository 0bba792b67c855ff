#!/usr/bin/env python3
import dataclasses
import os
import sys
import traceback

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tools"))

import sched_compile  # noqa: E402
from model import bch, bitmap, channel, codes, cycles, decoder, device, ldpc, schedule  # noqa: E402

CHECKS = []


PENDING = os.environ.get("PENDING", os.path.join(ROOT, "signoff", "pending"))


def check(function):
    CHECKS.append(function)
    return function


# A check whose miss has its row in the pending list still runs, and its
# miss is reported as open with the row; without the row it fails.
def listed(row):
    def mark(function):
        function.listed = row
        return function
    return mark


def pending_rows():
    with open(PENDING) as rows:
        return {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}


def configured(keys, descriptors, ctrl):
    plan = sched_compile.capacity_plan(keys)
    d = device.Device()
    for item in plan:
        d.apply(sched_compile.schedule_writes(item) + sched_compile.slot_writes(item))
    slots = {(i["code"].size, i["code"].rate): i["slot"] for i in plan}
    for i, (size, rate, mod) in enumerate(descriptors):
        regs = device.ilv_registers(codes.interleaver(size, rate, mod))
        d.apply([(device.ILV + 32 * i + 4 * j, v) for j, v in enumerate(regs)])
        d.write(device.DESC_MAP + 4 * codes.descriptor(size, rate, mod), 0x100 | (i << 4) | slots[(size, rate)])
    d.write(device.CTRL, ctrl)
    return d


def random_frame(c, rng):
    message = rng.integers(0, 2, c.k_bch).astype(np.uint8)
    reference = bch.encode(message, c.bch_m, c.t)
    return message, reference, ldpc.encode(c, reference)


@check
def typed_tables_structure():
    typed = [codes.code(*key) for key in codes.ALL_CODES if codes.code(*key).typed]
    assert {(c.size, c.rate) for c in typed} >= {(1, 2), (1, 3)}, "required typed tables missing"
    for c in typed:
        problems = codes.check_structure(c)
        assert not problems, f"{c.name}: {problems}"
    # check degrees of the standard: 10 for 2/3 and 14 for 3/4 at 64800 bits
    assert codes.code(1, 2).edge_count() == 60 * 8 and codes.code(1, 3).edge_count() == 45 * 12


@check
def typed_tables_encode():
    rng = np.random.default_rng(1)
    for key in codes.ALL_CODES:
        c = codes.code(*key)
        for _ in range(2 if c.typed else 1):
            _, _, word = random_frame(c, rng)
            assert len(word) == c.n
            failing = ldpc.syndrome(c, word)
            assert len(failing) == 0, f"{c.name}: {len(failing)} checks fail"
        flipped = word.copy()
        flipped[rng.integers(0, c.n)] ^= 1
        assert len(ldpc.syndrome(c, flipped)) > 0, f"{c.name}: a flipped bit goes unseen"


@check
def synthetic_tables_structure():
    for key in codes.ALL_CODES:
        c = codes.code(*key)
        assert not codes.check_structure(c), f"{c.name}: {codes.check_structure(c)}"
        assert c.k_bch % 8 == 0 and c.m == 360 * c.q


@check
def bch_round_trip():
    rng = np.random.default_rng(2)
    flagged = 0
    for size, rate in ((1, 2), (1, 3), (0, 2)):
        c = codes.code(size, rate)
        message = rng.integers(0, 2, c.k_bch).astype(np.uint8)
        word = bch.encode(message, c.bch_m, c.t)
        assert not any(bch.syndromes(word, bch.field(c.bch_m), c.t)), "codeword has a syndrome"
        for _ in range(3):
            errors = rng.choice(c.k, c.t, replace=False)
            received = word.copy()
            received[errors] ^= 1
            result = bch.decode(received, c.bch_m, c.t)
            assert not result.failed and result.corrected == c.t, f"{c.name}: t errors not corrected"
            assert np.array_equal(result.bits, word)
        for _ in range(4):
            errors = rng.choice(c.k, c.t + 1, replace=False)
            received = word.copy()
            received[errors] ^= 1
            result = bch.decode(received, c.bch_m, c.t)
            assert not np.array_equal(result.bits, word), "t+1 errors decoded to the sent word"
            flagged += result.failed
    assert flagged >= 6, f"only {flagged} of 12 patterns of t+1 errors flagged"


@check
def bch_generator_degree():
    for m, t in ((16, 12), (16, 10), (14, 12)):
        assert bch.generator(m, t).bit_length() - 1 == m * t
    assert bch.generator(16, 12) & 0x1FFFF and bch.minimal_polynomial(bch.field(16), 1) == bch.FIELD_POLY[16]


@check
def noiseless_one_iteration():
    rng = np.random.default_rng(3)
    for size, rate, mod in ((1, 2, 3), (1, 3, 1), (0, 2, 2), (0, 6, 0), (0, 5, 1), (0, 0, 3)):
        c = codes.code(size, rate)
        d = configured([(size, rate)], [(size, rate, mod)], 0x13)
        message, reference, word = random_frame(c, rng)
        bits = bitmap.transmit(c, codes.interleaver(size, rate, mod), word)
        llr = np.where(bits == 1, -31, 31)
        result = d.frame(size, rate, mod, 0, llr, reference)
        assert result.iterations == 1 and not result.limit and not result.failed, c.name
        assert result.data == np.packbits(message).tobytes()


@check
def noisy_frame_decodes():
    rng = np.random.default_rng(4)
    c = codes.code(0, 2)
    d = configured([(0, 2)], [(0, 2, 1)], 0x13)
    message, reference, word = random_frame(c, rng)
    bits = bitmap.transmit(c, codes.interleaver(0, 2, 1), word)
    llr = channel.awgn_llr(bits, 4, 11.0, None, rng)
    assert np.count_nonzero((llr < 0) != (bits == 1)) > 100, "channel too clean for this check"
    result = d.frame(0, 2, 1, 0, llr, reference)
    assert result.iterations > 1 and result.bit_errors == 0 and result.data == np.packbits(message).tobytes()


@check
def inverse_interleaving_is_identity():
    rng = np.random.default_rng(5)
    for size, rate in codes.ALL_CODES:
        c = codes.code(size, rate)
        for mod in range(4):
            ilv = codes.interleaver(size, rate, mod)
            word = rng.integers(0, 2, c.n).astype(np.uint8)
            stream = bitmap.transmit(c, ilv, word)
            u_index = bitmap.stream_to_u(c.n, c.k, c.q, ilv.columns, ilv.windows, ilv.substreams,
                                         ilv.parity_il, ilv.twist, ilv.demux_in())
            received = np.empty_like(stream)
            received[u_index] = stream
            assert np.array_equal(received, ldpc.parity_interleave(c, word)), (c.name, mod)
            assert np.array_equal(np.sort(u_index), np.arange(c.n))


@check
def interleaver_registers_round_trip():
    for size, rate in codes.ALL_CODES:
        c = codes.code(size, rate)
        for mod in range(4):
            ilv = codes.interleaver(size, rate, mod)
            d = device.Device()
            d.apply([(device.ILV + 4 * j, v) for j, v in enumerate(device.ilv_registers(ilv))])
            expected = bitmap.stream_to_u(c.n, c.k, c.q, ilv.columns, ilv.windows, ilv.substreams,
                                          ilv.parity_il, ilv.twist, ilv.demux_in())
            assert np.array_equal(d.stream_map(0, c.n, c.k, c.q), expected), (c.name, mod)


@check
def physical_store_matches():
    rng = np.random.default_rng(6)
    c = codes.code(0, 2)
    message, reference, word = random_frame(c, rng)
    u = ldpc.parity_interleave(c, word)
    llr = channel.awgn_llr(u, 2, 3.0, None, rng)
    rows = schedule.block_rows_from_entries(schedule.schedule(c))
    logical = decoder.decode(llr, c.groups, c.q, rows, 1, 3)
    physical = decoder.decode_physical(llr, c.groups, c.q, rows, 1, 3)
    assert np.array_equal(logical.posteriors, physical.posteriors)
    assert logical.clean == physical.clean


@check
def schedule_words():
    for key in codes.ALL_CODES:
        c = codes.code(*key)
        entries = schedule.schedule(c)
        words = schedule.pack(entries)
        assert all(w >> 57 == 0 for w in words)
        assert schedule.unpack(words, len(entries)) == entries
        rows = schedule.block_rows_from_entries(entries)
        assert len(rows) == c.q and all(len(r) <= 30 for r in rows)
        for row in rows:
            seen = set()
            for e in row:
                assert e.w2 == ((e.group, e.shift % 4) in seen)
                seen.add((e.group, e.shift % 4))
        assert sorted((e.group, e.shift) for e in entries) == sorted(
            (g, a) for row in c.block_rows() for g, a in row)


@check
def w2_limit_refused():
    # five circulants of group 0 on one sub-column give block row 0 four W2 entries, then five
    c = codes.code(0, 2)
    for count, refused in ((5, False), (6, True)):
        rows = [list(r) for r in c.rows]
        rows[0] = [4 * c.q * i for i in range(count)]
        bad = dataclasses.replace(c, rows=rows)
        try:
            sched_compile.compile_code(bad)
        except ValueError:
            assert refused, f"{count} circulants refused"
        else:
            assert not refused, f"{count} circulants taken"


@check
def capacity_plan_fits():
    plan = sched_compile.capacity_plan()
    assert len(plan) == len(codes.ALL_CODES) <= 16
    used = [0] * 6
    for item in plan:
        used[item["partition"]] += len(item["words"])
        assert item["first"] + len(item["words"]) <= 512
    assert max(used) <= 512


@check
def registers():
    d = device.Device()
    d.apply([(device.SCHED_ADDR, (2 << 12) | 510), (device.SCHED_DATA_LO, 1), (device.SCHED_DATA_HI, 2),
             (device.SCHED_DATA_LO, 3), (device.SCHED_DATA_HI, 4)])
    assert d.sched[2][510] == (2 << 32) | 1 and d.sched[2][511] == (4 << 32) | 3
    assert d.read(device.SCHED_ADDR) == (2 << 12) | 0
    assert d.read(0) == 0x42494301 and d.read(device.CTRL) == 0x10 and d.read(device.ITER_LIMIT) == 25


@check
def stop_rules():
    rng = np.random.default_rng(7)
    c = codes.code(0, 2)
    message, reference, word = random_frame(c, rng)
    llr = np.where(ldpc.parity_interleave(c, word) == 1, -20, 20)
    rows = schedule.block_rows_from_entries(schedule.schedule(c))
    a0 = decoder.decode(llr, c.groups, c.q, rows, 1, 25, True, "A0")
    b0 = decoder.decode(llr, c.groups, c.q, rows, 1, 25, True, "B0")
    off = decoder.decode(llr, c.groups, c.q, rows, 1, 25, False)
    one = decoder.decode(llr, c.groups, c.q, rows, 1, 0, False)
    assert (a0.iterations, b0.iterations, off.iterations, one.iterations) == (1, 2, 25, 1)
    assert not (a0.limit or b0.limit or off.limit)


@check
def limit_bit():
    rng = np.random.default_rng(8)
    c = codes.code(0, 2)
    llr = rng.integers(-31, 32, c.n)
    for rule in ("A0", "B0"):
        d = configured([(0, 2)], [(0, 2, 0)], 0x13)
        d.stop_rule = rule
        d.write(device.ITER_LIMIT, 1)
        result = d.frame(0, 2, 0, 0, llr)
        assert result.limit and d.read(0x030) == 1, rule
        assert d.read(device.IRQ_STATUS) & 0xB == (0x9 if rule == "B0" else 0x1), rule
        d.write(device.IRQ_STATUS, 0x7)
        assert d.read(device.IRQ_STATUS) == (0x8 if rule == "B0" else 0), rule
        d.write(device.IRQ_STATUS, 0x8)
        assert d.read(device.IRQ_STATUS) == 0, rule


@check
def frame_cycle_limits():
    c = codes.code(1, 2)
    misses = []
    for mod in range(4):
        frame = cycles.frame_cycles(c, codes.interleaver(1, 2, mod))
        if frame["frame"] >= 110000:
            misses.append(f"{codes.MOD_NAMES[mod]}: {frame['frame']} frame cycles")
    assert not misses, ", ".join(misses)


@check
@listed("load_qpsk")
def load_cycle_limits():
    c = codes.code(1, 2)
    misses = []
    for mod in range(4):
        load, _ = cycles.load_cycles(c.n, c.k, c.q, codes.interleaver(1, 2, mod))
        if load >= 16000:
            misses.append(f"{codes.MOD_NAMES[mod]}: {load} load cycles")
    assert not misses, ", ".join(misses)


def main():
    passed = failed = opened = 0
    rows = pending_rows()
    for function in CHECKS:
        row = getattr(function, "listed", None)
        try:
            function()
            print(f"pass  {function.__name__}")
            passed += 1
        except AssertionError as miss:
            if row in rows:
                print(f"OPEN  {function.__name__}: {miss} (listed miss {row})")
                opened += 1
            else:
                print(f"FAIL  {function.__name__}")
                traceback.print_exc(limit=3)
                failed += 1
        except Exception:
            print(f"FAIL  {function.__name__}")
            traceback.print_exc(limit=3)
            failed += 1
    print(f"{passed} passed, {opened} open on the pending list, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
