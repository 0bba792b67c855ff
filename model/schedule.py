from dataclasses import dataclass

ENTRY_BITS = 19
ENTRIES_PER_WORD = 3
# the partition's delta queue holds four W2 edges of a sub-layer
W2_PER_BLOCK_ROW = 4


@dataclass(frozen=True)
class Entry:
    group: int
    shift: int
    w2: bool = False
    last: bool = False

    def encode(self):
        return self.group | (self.shift << 8) | (int(self.w2) << 17) | (int(self.last) << 18)

    @staticmethod
    def decode(value):
        return Entry(value & 0xFF, (value >> 8) & 0x1FF, bool((value >> 17) & 1), bool((value >> 18) & 1))


def sub_block(shift, r):
    return (r - shift % 4) % 4


def order_block_rows(rows):
    # a sub-column written in sub-layer 3 and read in sub-layer 0 of the next
    # block row stalls the read, so entries the next block row reads that way
    # go first and entries reading what the previous block row wrote go last
    q = len(rows)
    ordered = []
    for t, row in enumerate(rows):
        writes_prev = {(g, sub_block(a, 3)) for g, a in rows[t - 1]} if t > 0 else set()
        reads_next = {(g, sub_block(a, 0)) for g, a in rows[t + 1]} if t + 1 < q else set()

        def key(item):
            index, (g, a) = item
            early = (g, sub_block(a, 3)) in reads_next
            late = (g, sub_block(a, 0)) in writes_prev
            return (int(late) - int(early), index)

        ordered.append([entry for _, entry in sorted(enumerate(row), key=key)])
    return ordered


def schedule(code):
    # schedule entries of a code, block row 0 first, with W2 and LAST set
    entries = []
    for row in order_block_rows(code.block_rows()):
        seen = set()
        for i, (g, a) in enumerate(row):
            column = (g, a % 4)
            entries.append(Entry(g, a, w2=column in seen, last=i == len(row) - 1))
            seen.add(column)
    return entries


def pack(entries):
    words = []
    for i in range(0, len(entries), ENTRIES_PER_WORD):
        word = 0
        for j, entry in enumerate(entries[i:i + ENTRIES_PER_WORD]):
            word |= entry.encode() << (ENTRY_BITS * j)
        words.append(word)
    return words


def unpack(words, count):
    entries = []
    for word in words:
        for j in range(ENTRIES_PER_WORD):
            if len(entries) < count:
                entries.append(Entry.decode((word >> (ENTRY_BITS * j)) & ((1 << ENTRY_BITS) - 1)))
    return entries


def block_rows_from_entries(entries):
    rows, current = [], []
    for entry in entries:
        current.append(entry)
        if entry.last:
            rows.append(current)
            current = []
    if current:
        raise ValueError("schedule ends without LAST")
    return rows
