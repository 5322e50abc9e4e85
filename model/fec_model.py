# ============================================================================
# fec_model.py : Iseran-FEC reference model, coding and trackers
# ============================================================================

from dataclasses import dataclass, field, replace

import gf

BEAT_BYTES = 32
MAX_DATA = 14
INDEX_P = 14
INDEX_Q = 15
CONTEXTS = 4
HISTORY = 64
ID_MODULUS = 1 << 16

# Flags, as bits of the 6-bit flag field (tuser[31:26])
FLAG_UNCODED = 0x01      # tx_out bit 26
FLAG_PARTIAL = 0x02      # tx_out bit 27
FLAG_CONTINUES = 0x04    # tx_in bit 28, on the tlast beat
FLAG_PASSTHROUGH = 0x04  # rx_out bit 28
FLAG_FIRST = 0x08        # bit 29 on every stream, first beat only
FLAG_TABLE = 0x10        # tx_out and rx_in bit 30

# rx_out class, bits 27:26
CLASS_CODE = {"new": 0, "open": 1, "duplicate": 2, "late": 3}

OKAY = "OKAY"
SLVERR = "SLVERR"


# ============================================================================
# Fragment tag
# ============================================================================

@dataclass(frozen=True)
class Tag:
    block: int
    index: int
    count: int
    rows: int
    flags: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(block=word & 0xFFFF,
                   index=(word >> 16) & 0xF,
                   count=(word >> 20) & 0xF,
                   rows=(word >> 24) & 0x3,
                   flags=(word >> 26) & 0x3F)

    def pack(self):
        return (self.block
                | self.index << 16
                | self.count << 20
                | self.rows << 24
                | self.flags << 26)

    @property
    def coded(self):
        if self.rows not in (1, 2) or not 1 <= self.count <= MAX_DATA:
            return False
        if self.index < self.count or self.index == INDEX_P:
            return True
        return self.index == INDEX_Q and self.rows == 2

    @property
    def parity(self):
        return self.index in (INDEX_P, INDEX_Q)


def beats_of(data):
    return max(1, -(-len(data) // BEAT_BYTES))


def beat_words(tag, beats):
    """tuser of each beat: an event's tag is its first beat's, and the
    first-beat flag is clear on the others."""
    first = tag.pack() | FLAG_FIRST << 26
    rest = first & ~(FLAG_FIRST << 26)
    return [first] + [rest] * (beats - 1)


def split_beats(data):
    for beat in range(beats_of(data)):
        chunk = bytes(data[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES])
        yield beat, chunk.ljust(BEAT_BYTES, b"\x00")


# ============================================================================
# Serial arithmetic and history window
# ============================================================================

def newer(a, b):
    return 1 <= (a - b) % ID_MODULUS <= ID_MODULUS // 2 - 1


class History:
    """Highest opened ID H and the closed IDs from H - 63 to H."""

    def __init__(self):
        self.highest = None
        self.closed = set()

    def locate(self, block):
        """Return 'ahead', 'window' or 'behind' for a block ID."""
        if self.highest is None:
            self.highest = block
        if newer(block, self.highest):
            return "ahead"
        if (self.highest - block) % ID_MODULUS < HISTORY:
            return "window"
        return "behind"

    def unknown(self, block):
        place = self.locate(block)
        return place == "ahead" or (place == "window" and block not in self.closed)

    def opened(self, block):
        if newer(block, self.highest):
            self.highest = block
            self.closed = {old for old in self.closed
                           if (self.highest - old) % ID_MODULUS < HISTORY}

    def close(self, block):
        if self.locate(block) == "window":
            self.closed.add(block)


# ============================================================================
# Beat-folded accumulators
# ============================================================================

class BankPair:
    """Two rows per beat, with the written-beat map of one slot."""

    def __init__(self):
        self.words = {}

    def fold_beat(self, beat, row1, row2):
        if beat in self.words:
            old1, old2 = self.words[beat]
            row1 = bytes(x ^ y for x, y in zip(old1, row1))
            row2 = bytes(x ^ y for x, y in zip(old2, row2))
        self.words[beat] = (bytes(row1), bytes(row2))

    def fold(self, data, row1_on, coefficient):
        zero = bytes(BEAT_BYTES)
        for beat, chunk in split_beats(data):
            row1 = chunk if row1_on else zero
            row2 = gf.scale(coefficient, chunk) if coefficient else zero
            self.fold_beat(beat, row1, row2)

    def read(self, beats):
        zero = bytes(BEAT_BYTES)
        row1 = b"".join(self.words.get(beat, (zero, zero))[0] for beat in range(beats))
        row2 = b"".join(self.words.get(beat, (zero, zero))[1] for beat in range(beats))
        return row1, row2


@dataclass
class EncodeResult:
    p: bytes
    q: bytes
    steps: list


def encode(fragments, table=None, rows=2):
    """P and Q of data fragments 0..k-1, with the accumulators after each."""
    table = table or gf.default_table()
    bank = BankPair()
    longest = 0
    steps = []
    for index, data in enumerate(fragments):
        bank.fold(data, True, table[index] if rows == 2 else 0)
        longest = max(longest, beats_of(data))
        steps.append(bank.read(longest))
    p, q = bank.read(longest)
    return EncodeResult(p, q if rows == 2 else b"", steps)


def syndromes(received, p=None, q=None, table=None):
    """S1 and S2 after the given data fragments (index to bytes) and parity."""
    table = table or gf.default_table()
    bank = BankPair()
    longest = 0
    for index, data in received.items():
        bank.fold(data, True, table[index])
        longest = max(longest, beats_of(data))
    if p is not None:
        bank.fold(p, True, 0)
        longest = max(longest, beats_of(p))
    if q is not None:
        bank.fold(q, False, 1)
        longest = max(longest, beats_of(q))
    return bank.read(longest)


# ============================================================================
# Erasure solver
# ============================================================================

@dataclass
class Solution:
    missing: list
    recoverable: bool
    reason: str
    pairs: dict = field(default_factory=dict)


def solve(k, received, p_received, q_received, table=None):
    """Rebuild coefficients (a, b) with d_x = a * S1 + b * S2."""
    table = table or gf.default_table()
    missing = [index for index in range(k) if index not in received]
    rows = int(p_received) + int(q_received)

    if not missing:
        return Solution(missing, True, "complete")
    if len(missing) > rows:
        return Solution(missing, False, "rows")

    if len(missing) == 1:
        x = missing[0]
        if p_received:
            return Solution(missing, True, "p", {x: (1, 0)})
        if table[x] == 0:
            return Solution(missing, False, "zero")
        return Solution(missing, True, "q", {x: (0, gf.inverse(table[x]))})

    x, y = missing
    cx, cy = table[x], table[y]
    if cx == 0 or cy == 0:
        return Solution(missing, False, "zero")
    if cx == cy:
        return Solution(missing, False, "equal")
    b = gf.inverse(cx ^ cy)
    a = gf.mul(cy, b)
    return Solution(missing, True, "pq", {x: (a, b), y: (1 ^ a, b)})


def rebuild(pair, s1, s2):
    a, b = pair
    return bytes(gf.mul(a, u) ^ gf.mul(b, v) for u, v in zip(s1, s2))


# ============================================================================
# Coefficient table copies
# ============================================================================

class TableCopies:
    """Shadow and committed tables, two core copies and the load rule.

    TX loads the copy that is not current and makes it current. RX loads the
    copy named at commit, and records it as the copy last loaded. A load
    waits while a copy in use is the target, and the direction is busy until
    then: shadow writes and commits are refused.
    """

    def __init__(self, table=None, direction="tx"):
        self.direction = direction
        self.initial = list(table or gf.default_table())
        self.reset_both()

    def reset_both(self):
        self.cfg_reset()
        self.copies = [list(self.committed), list(self.committed)]
        self.current = 0

    def cfg_reset(self):
        self.shadow = list(self.initial)
        self.committed = list(self.initial)
        self.target = None
        self.pending = False

    def core_reset(self):
        """The copies and the current copy are kept, because the far end of
        the link still relies on them. No block uses a copy during the
        reset, so a pending load takes place. The model takes the reset as
        one step, so a commit written during it is a commit with no block
        open, which loads at once."""
        self.load(in_use=set())

    @property
    def busy(self):
        return self.pending

    def write_shadow(self, table):
        if self.pending:
            return SLVERR
        self.shadow = list(table)
        return OKAY

    def commit(self, in_use, copy=None):
        if self.pending:
            return SLVERR
        self.committed = list(self.shadow)
        self.pending = True
        self.target = 1 - self.current if self.direction == "tx" else copy
        self.load(in_use)
        return OKAY

    def load(self, in_use):
        if not self.pending or self.target in in_use:
            return
        self.copies[self.target] = list(self.committed)
        self.current = self.target
        self.pending = False


# ============================================================================
# Transaction-level trackers
# ============================================================================

@dataclass
class Event:
    kind: str
    block: int = None
    detail: str = None
    tag: Tag = None
    data: bytes = None


@dataclass
class Context:
    block: int
    k: int
    rows: int
    copy: int
    order: int
    bank: BankPair = field(default_factory=BankPair)
    received: set = field(default_factory=set)
    parity: set = field(default_factory=set)
    coded: int = 0
    longest: int = 0


class Tracker:
    """Contexts, history window and counters shared by both directions."""

    COUNTERS = ()

    DIRECTION = "tx"

    def __init__(self, table=None):
        self.tables = TableCopies(table, self.DIRECTION)
        self.clear()

    def clear(self):
        """State after a core reset release, which drops beats until one
        carries the first-beat flag."""
        self.contexts = []
        self.history = History()
        self.opened = 0
        self.dropping = True
        self.continued = False
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def core_reset(self):
        self.clear()
        self.tables.core_reset()

    def cfg_reset(self):
        self.tables.cfg_reset()

    def reset_both(self):
        self.clear()
        self.tables.reset_both()

    def accepted(self, tag):
        """False while the post-reset drop goes on; a fragment without the
        first-beat flag is then a tail, and all its beats are dropped."""
        if self.dropping and tag.flags & FLAG_FIRST:
            self.dropping = False
        return not self.dropping

    def find(self, block):
        for context in self.contexts:
            if context.block == block:
                return context
        return None

    def copy_for(self, tag):
        return self.tables.current

    def open(self, tag):
        context = Context(block=tag.block, k=tag.count, rows=tag.rows,
                          copy=self.copy_for(tag), order=self.opened)
        self.opened += 1
        self.contexts.append(context)
        self.history.opened(tag.block)
        return context

    def release(self, context):
        self.contexts.remove(context)
        self.history.close(context.block)
        self.tables.load({other.copy for other in self.contexts})

    def oldest(self):
        return min(self.contexts, key=lambda context: context.order)

    def table(self, context):
        return self.tables.copies[context.copy]

    def write_shadow(self, table):
        return self.tables.write_shadow(table)

    def commit(self, copy=None):
        return self.tables.commit({context.copy for context in self.contexts}, copy)

    def drop(self, data, counter):
        self.counters[counter] += beats_of(data)
        return [Event("drop", detail=beats_of(data))]


class TxTracker(Tracker):
    """TX tracker and encoder, one call per accepted fragment."""

    COUNTERS = ("TX_DATA_CODED", "TX_PARITY_SENT", "TX_CLOSED_FILLED",
                "TX_CLOSED_TIMEOUT", "TX_CLOSED_EVICTED", "TX_UNCODED",
                "TX_RESET_DROPPED")

    def fragment(self, tag, data):
        if not self.accepted(tag):
            return self.drop(data, "TX_RESET_DROPPED")
        continued = self.continued
        self.continued = bool(tag.flags & FLAG_CONTINUES)

        plain = replace(tag, flags=FLAG_FIRST)
        if not tag.coded or tag.parity:
            return [Event("forward", tag.block, "plain", plain, bytes(data))]

        uncoded = replace(plain, rows=0, flags=FLAG_FIRST | FLAG_UNCODED)
        if continued and tag.index == 0:
            self.history.locate(tag.block)
            self.counters["TX_UNCODED"] += 1
            return [Event("forward", tag.block, "uncoded", uncoded, bytes(data))]

        events = []
        context = self.find(tag.block)
        if context is None:
            if not (self.history.unknown(tag.block) and tag.index == 0):
                self.counters["TX_UNCODED"] += 1
                return [Event("forward", tag.block, "uncoded", uncoded, bytes(data))]
            if len(self.contexts) == CONTEXTS:
                events += self.close(self.oldest(), "evicted")
            context = self.open(tag)
            events.append(Event("open", tag.block))

        coefficient = self.table(context)[tag.index] if context.rows == 2 else 0
        context.bank.fold(data, True, coefficient)
        context.coded += 1
        context.longest = max(context.longest, beats_of(data))
        self.counters["TX_DATA_CODED"] += 1
        coded = replace(plain, flags=FLAG_FIRST | FLAG_TABLE * context.copy)
        events.append(Event("forward", tag.block, "coded", coded, bytes(data)))

        if tag.index == context.k - 1:
            events += self.close(context, "filled")
        return events

    def timeout(self, block):
        context = self.find(block)
        return self.close(context, "timeout") if context else []

    def close(self, context, reason):
        self.counters["TX_CLOSED_" + reason.upper()] += 1
        events = [Event("close", context.block, reason)]
        p, q = context.bank.read(context.longest)
        flags = FLAG_FIRST | FLAG_TABLE * context.copy
        flags |= FLAG_PARTIAL if reason != "filled" else 0
        for index, row in ((INDEX_P, p), (INDEX_Q, q))[:context.rows]:
            tag = Tag(context.block, index, context.coded, context.rows, flags)
            events.append(Event("parity", context.block, reason, tag, row))
            self.counters["TX_PARITY_SENT"] += 1
        self.release(context)
        return events


class RxTracker(Tracker):
    """RX tracker, syndromes, solver and rebuild, one call per fragment."""

    COUNTERS = ("RX_DATA_FOLDED", "RX_PARITY_FOLDED", "RX_DUPLICATE",
                "RX_LATE", "RX_CLOSED_COMPLETE", "RX_CLOSED_TIMEOUT",
                "RX_CLOSED_EVICTED", "RX_REBUILT", "RX_UNRECOVERABLE",
                "RX_RESET_DROPPED")
    DIRECTION = "rx"

    def copy_for(self, tag):
        return 1 if tag.flags & FLAG_TABLE else 0

    def classify(self, tag):
        context = self.find(tag.block)
        if context is not None:
            seen = context.parity if tag.parity else context.received
            return "duplicate" if tag.index in seen else "open"
        return "new" if self.history.unknown(tag.block) else "late"

    def fragment(self, tag, data):
        if not self.accepted(tag):
            return self.drop(data, "RX_RESET_DROPPED")

        if not tag.coded:
            plain = replace(tag, flags=FLAG_FIRST | FLAG_PASSTHROUGH)
            return [Event("classify", tag.block, "passthrough", plain),
                    Event("forward", tag.block, "passthrough", plain, bytes(data))]

        klass = self.classify(tag)
        events = [Event("classify", tag.block, klass, tag)]
        if not tag.parity:
            flagged = replace(tag, flags=FLAG_FIRST | CLASS_CODE[klass])
            events.append(Event("forward", tag.block, klass, flagged, bytes(data)))

        if klass == "duplicate":
            self.counters["RX_DUPLICATE"] += 1
            return events
        if klass == "late":
            self.counters["RX_LATE"] += 1
            return events

        if klass == "new":
            if len(self.contexts) == CONTEXTS:
                events += self.close(self.evicted(), "evicted")
            context = self.open(tag)
        else:
            context = self.find(tag.block)

        self.fold(context, tag, data)
        if all(index in context.received for index in range(context.k)):
            events += self.close(context, "complete")
        return events

    def evicted(self):
        """The oldest block that misses no more data fragments than it holds
        parity rows, else the oldest with all its parity rows, else the
        oldest with one of them, else the oldest. Over a sprayed link data
        can follow its parity, so a block with all its rows may still be
        waiting for data."""
        solvable = [context for context in self.contexts
                    if len(self.missing(context)) <= len(context.parity)]
        finished = [context for context in self.contexts
                    if INDEX_P in context.parity
                    and (INDEX_Q in context.parity or context.rows != 2)]
        started = [context for context in self.contexts if context.parity]
        for group in (solvable, finished, started):
            if group:
                return min(group, key=lambda context: context.order)
        return self.oldest()

    def missing(self, context):
        return [index for index in range(context.k) if index not in context.received]

    def fold(self, context, tag, data):
        if tag.index == INDEX_P:
            context.bank.fold(data, True, 0)
            context.parity.add(INDEX_P)
        elif tag.index == INDEX_Q:
            context.bank.fold(data, False, 1)
            context.parity.add(INDEX_Q)
        else:
            context.bank.fold(data, True, self.table(context)[tag.index])
            context.received.add(tag.index)
        if tag.parity:
            context.k = min(context.k, tag.count)
            self.counters["RX_PARITY_FOLDED"] += 1
        else:
            self.counters["RX_DATA_FOLDED"] += 1
        context.longest = max(context.longest, beats_of(data))

    def timeout(self, block):
        context = self.find(block)
        return self.close(context, "timeout") if context else []

    def close(self, context, reason):
        self.counters["RX_CLOSED_" + reason.upper()] += 1
        events = [Event("close", context.block, reason)]
        if reason != "complete":
            events += self.decode(context)
        self.release(context)
        return events

    def decode(self, context):
        solution = solve(context.k, context.received,
                         INDEX_P in context.parity, INDEX_Q in context.parity,
                         self.table(context))
        if not solution.recoverable:
            self.counters["RX_UNRECOVERABLE"] += 1
            return [Event("unrecoverable", context.block, solution.reason)]
        s1, s2 = context.bank.read(context.longest)
        events = []
        for index in solution.missing:
            tag = Tag(context.block, index, context.k, context.rows, FLAG_FIRST)
            data = rebuild(solution.pairs[index], s1, s2)
            events.append(Event("rebuild", context.block, str(index), tag, data))
            self.counters["RX_REBUILT"] += 1
        return events
