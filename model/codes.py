from dataclasses import dataclass, field

import numpy as np

from . import tables

RATE_NAMES = {0: "1/2", 1: "3/5", 2: "2/3", 3: "3/4", 4: "4/5", 5: "5/6", 6: "1/3", 7: "2/5"}
MOD_NAMES = {0: "QPSK", 1: "16-QAM", 2: "64-QAM", 3: "256-QAM"}
MOD_BITS = {0: 2, 1: 4, 2: 6, 3: 8}

# K_ldpc, EN 302 755 Tables 6(a) and 6(b)
K_LDPC = {
    1: {0: 32400, 1: 38880, 2: 43200, 3: 48600, 4: 51840, 5: 54000},
    0: {0: 7200, 1: 9720, 2: 10800, 3: 11880, 4: 12600, 5: 13320, 6: 5400, 7: 6480},
}

# rows of the address table as (number of rows, addresses per row), in table order
DEGREES = {
    (1, 0): [(36, 8), (54, 3)],
    (1, 1): [(36, 12), (72, 3)],
    (1, 2): [(12, 13), (108, 3)],
    (1, 3): [(15, 12), (120, 3)],
    (1, 4): [(18, 11), (126, 3)],
    (1, 5): [(15, 13), (135, 3)],
    (0, 0): [(5, 8), (15, 3)],
    (0, 1): [(5, 12), (22, 3)],
    (0, 2): [(3, 13), (27, 3)],
    (0, 3): [(1, 12), (32, 3)],
    (0, 4): [(35, 3)],
    (0, 5): [(1, 13), (36, 3)],
    (0, 6): [(5, 12), (10, 3)],
    (0, 7): [(6, 12), (12, 3)],
}

TYPED = {
    (1, 0): (tables.RATE_1_2_64800, "EN 302 755 Table A.1"),
    (1, 1): (tables.RATE_3_5_64800, "EN 302 755 Table A.2"),
    (1, 2): (tables.RATE_2_3_64800, "EN 302 755 Table A.3"),
    (1, 3): (tables.RATE_3_4_64800, "EN 302 755 Table A.4"),
    (1, 4): (tables.RATE_4_5_64800, "EN 302 755 Table A.5"),
    (1, 5): (tables.RATE_5_6_64800, "EN 302 755 Table A.6"),
    (0, 0): (tables.RATE_1_2_16200, "EN 302 755 Table B.2"),
    (0, 1): (tables.RATE_3_5_16200, "EN 302 755 Table B.3"),
    (0, 2): (tables.RATE_2_3_16200, "EN 302 755 Table B.4"),
    (0, 3): (tables.RATE_3_4_16200, "EN 302 755 Table B.5"),
    (0, 4): (tables.RATE_4_5_16200, "EN 302 755 Table B.6"),
    (0, 5): (tables.RATE_5_6_16200, "EN 302 755 Table B.7"),
    (0, 6): (tables.RATE_1_3_16200, "EN 302 755 Table B.8"),
    (0, 7): (tables.RATE_2_5_16200, "EN 302 755 Table B.9"),
}

SYNTHETIC_SEED = 20240


@dataclass
class Code:
    size: int
    rate: int
    n: int
    k: int
    q: int
    t: int
    k_bch: int
    rows: list
    source: str
    typed: bool

    @property
    def m(self):
        return self.n - self.k

    @property
    def groups(self):
        return self.k // 360

    @property
    def name(self):
        return f"{self.n}-{RATE_NAMES[self.rate]}"

    @property
    def label(self):
        return f"{self.name} ({'typed' if self.typed else 'synthetic'})"

    @property
    def bch_m(self):
        return 16 if self.size else 14

    def block_rows(self):
        # information circulants per block row as lists of (group, shift), table order
        rows = [[] for _ in range(self.q)]
        for g, addresses in enumerate(self.rows):
            for x in addresses:
                rows[x % self.q].append((g, x // self.q))
        return rows

    def edge_count(self):
        return sum(len(r) for r in self.rows)


def parse_table(text):
    return [[int(v) for v in line.split()] for line in text.strip().splitlines()]


def make_code(size, rate):
    n = 64800 if size else 16200
    k = K_LDPC[size][rate]
    q = (n - k) // 360
    t = 10 if size and rate in (2, 5) else 12
    k_bch = k - (16 if size else 14) * t
    text, source = TYPED[(size, rate)]
    return Code(size, rate, n, k, q, t, k_bch, parse_table(text), source, True)


ALL_CODES = [(1, r) for r in range(6)] + [(0, r) for r in (0, 1, 2, 3, 4, 5, 6, 7)]

_cache = {}


def code(size, rate):
    if (size, rate) not in _cache:
        _cache[(size, rate)] = make_code(size, rate)
    return _cache[(size, rate)]


def check_structure(c):
    # problems found in an address table against the structure the standard states
    problems = []
    counts = [len(r) for r in c.rows]
    expected = [d for count, d in DEGREES[(c.size, c.rate)] for _ in range(count)]
    if counts != expected:
        problems.append("row lengths differ from the degree structure")
    if len(c.rows) != c.groups:
        problems.append(f"{len(c.rows)} rows for {c.groups} groups")
    if any(not 0 <= x < c.m for row in c.rows for x in row):
        problems.append("address outside 0 .. M-1")
    if any(len(set(row)) != len(row) for row in c.rows):
        problems.append("repeated address in a row")
    per_row = np.bincount([x % c.q for row in c.rows for x in row], minlength=c.q)
    # only the synthetic tables are balanced, since the standard's are not (16200 5/6 holds 14 to 17)
    if not c.typed and per_row.max() - per_row.min() > 1:
        problems.append(f"block rows hold {per_row.min()} to {per_row.max()} information circulants")
    if per_row.max() > 30:
        problems.append("more than 30 information entries in a block row")
    return problems


# bit interleaver, EN 302 755 clause 6.1.3 (columns Nc and twist t_c)
TWIST = {
    (1, 1): [0, 0, 2, 4, 4, 5, 7, 7],
    (1, 2): [0, 0, 2, 2, 3, 4, 4, 5, 5, 7, 8, 9],
    (1, 3): [0, 2, 2, 2, 2, 3, 7, 15, 16, 20, 22, 22, 27, 27, 28, 32],
    (0, 1): [0, 0, 0, 1, 7, 20, 20, 21],
    (0, 2): [0, 0, 0, 2, 2, 2, 3, 3, 3, 6, 7, 7],
    (0, 3): [0, 0, 0, 1, 7, 20, 20, 21],
}

# demultiplexer, EN 302 755 clause 6.2.1, as output bit do for input bit di = 0, 1, ...
DEMUX_DEFAULT = {
    1: [7, 1, 4, 2, 5, 3, 6, 0],
    2: [11, 7, 3, 10, 6, 2, 9, 5, 1, 8, 4, 0],
    3: [15, 1, 13, 3, 8, 11, 9, 5, 10, 6, 4, 7, 12, 2, 14, 0],
}
DEMUX_256_16200 = [7, 3, 1, 5, 2, 6, 4, 0]
DEMUX_SPECIAL = {
    (1, 1, 1): [0, 5, 1, 2, 4, 7, 3, 6],
    (1, 1, 2): [2, 7, 6, 9, 0, 3, 1, 8, 4, 11, 5, 10],
    (1, 1, 3): [2, 11, 3, 4, 0, 9, 1, 8, 10, 13, 7, 14, 6, 15, 5, 12],
    (1, 2, 3): [7, 2, 9, 0, 4, 6, 13, 3, 14, 10, 15, 5, 8, 12, 11, 1],
    (0, 6, 1): [6, 0, 3, 4, 5, 2, 1, 7],
    (0, 7, 1): [7, 5, 4, 0, 3, 1, 2, 6],
    (0, 6, 2): [4, 2, 0, 5, 6, 1, 3, 7, 8, 9, 10, 11],
    (0, 7, 2): [4, 0, 1, 6, 2, 3, 5, 8, 7, 10, 9, 11],
    (0, 6, 3): [4, 0, 1, 2, 5, 3, 6, 7],
    (0, 7, 3): [4, 0, 5, 1, 2, 3, 6, 7],
}


@dataclass
class Interleaver:
    columns: int
    windows: int
    substreams: int
    parity_il: int
    twist: list = field(default_factory=list)
    demux_out: list = field(default_factory=list)

    @property
    def rows(self):
        return self.windows * 15

    def demux_in(self):
        # input bit di carried by output bit do, the form of the DEMUX registers
        inverse = [0] * self.substreams
        for di, do in enumerate(self.demux_out):
            inverse[do] = di
        return inverse

    def key(self):
        return (self.columns, self.windows, self.substreams, self.parity_il,
                tuple(self.twist), tuple(self.demux_out))


def interleaver(size, rate, mod):
    n = 64800 if size else 16200
    if mod == 0:
        # QPSK has neither column twist nor, except at the T2-Lite rates, parity interleaving
        parity_il = 1 if rate in (6, 7) else 0
        return Interleaver(1, 0, 2, parity_il, [0], [0, 1])
    twist = TWIST[(size, mod)]
    columns = len(twist)
    if (size, rate, mod) in DEMUX_SPECIAL:
        demux = DEMUX_SPECIAL[(size, rate, mod)]
    elif size == 0 and mod == 3:
        demux = DEMUX_256_16200
    else:
        demux = DEMUX_DEFAULT[mod]
    return Interleaver(columns, n // columns // 15, len(demux), 1, list(twist), list(demux))


def descriptor(size, rate, mod):
    return (size << 5) | (rate << 2) | mod


def valid_descriptor(size, rate, mod):
    return size == 0 or rate < 6
