# ============================================================================
# test_fec_model.py : reference model against hand-worked cases
# ============================================================================

import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gf
import fec_model as fec

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def text_lines(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


def case_lines(name):
    return text_lines((CASES / name).read_text())


def hex_bytes(tokens):
    return bytes(int(token, 16) for token in tokens)


def table_with(changes):
    table = gf.default_table()
    if changes != "-":
        for change in changes.split(","):
            entry, value = change.split("=")
            table[int(entry[1:])] = int(value, 16)
    return table


# ============================================================================
# Arithmetic
# ============================================================================

class GfTest(unittest.TestCase):

    def test_products(self):
        count = 0
        for number, line in case_lines("gf_products.txt"):
            kind, *values = line.split()
            if kind != "mul":
                continue
            a, b, product = (int(value, 16) for value in values)
            with self.subTest(line=number):
                self.assertEqual(gf.mul(a, b), product)
                self.assertEqual(gf.EXP[gf.LOG[a] + gf.LOG[b]] if a and b else 0, product)
            count += 1
        self.assertGreater(count, 5)

    def test_inverses(self):
        count = 0
        for number, line in case_lines("gf_products.txt"):
            kind, *values = line.split()
            if kind != "inv":
                continue
            a, inverse = (int(value, 16) for value in values)
            with self.subTest(line=number):
                self.assertEqual(gf.inverse(a), inverse)
            count += 1
        self.assertGreater(count, 3)

    def test_every_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf.mul(a, gf.inverse(a)), 1, hex(a))
        with self.assertRaises(ZeroDivisionError):
            gf.inverse(0)

    def test_default_table(self):
        lines = [line for _, line in case_lines("gf_products.txt") if line.startswith("table")]
        self.assertEqual(len(lines), 1)
        self.assertEqual(gf.default_table(), list(hex_bytes(lines[0].split()[1:])))


class TagTest(unittest.TestCase):

    def test_fields(self):
        for number, line in case_lines("tags.txt"):
            word, block, index, count, rows, flags, coded = line.split()
            word = int(word, 16)
            tag = fec.Tag.unpack(word)
            with self.subTest(line=number):
                self.assertEqual(tag, fec.Tag(int(block), int(index), int(count),
                                              int(rows), int(flags, 16)))
                self.assertEqual(tag.pack(), word)
                self.assertEqual(tag.coded, coded == "yes")


# ============================================================================
# Parity rows, syndromes and solver
# ============================================================================

def small_block():
    data = {}
    after = {}
    parity = {}
    for _, line in case_lines("block_k3_small.txt"):
        kind, *values = line.split()
        if kind == "data":
            data[int(values[0])] = hex_bytes(values[1:])
        elif kind == "after":
            after[int(values[0])] = (hex_bytes(values[1:5]), hex_bytes(values[5:9]))
        elif kind == "parity":
            parity[values[0]] = hex_bytes(values[1:])
    return data, after, parity


class EncodeTest(unittest.TestCase):

    def test_parity_rows(self):
        data, _, parity = small_block()
        result = fec.encode([data[index] for index in sorted(data)])
        self.assertEqual(result.p[:4], parity["P"])
        self.assertEqual(result.q[:4], parity["Q"])

    def test_accumulators(self):
        data, after, _ = small_block()
        result = fec.encode([data[index] for index in sorted(data)])
        self.assertEqual(len(result.steps), len(after))
        for index, (p, q) in after.items():
            with self.subTest(fragment=index):
                self.assertEqual(result.steps[index][0][:4], p)
                self.assertEqual(result.steps[index][1][:4], q)

    def test_padding(self):
        data, _, _ = small_block()
        result = fec.encode([data[index] for index in sorted(data)])
        self.assertEqual(len(result.p), fec.BEAT_BYTES)
        self.assertEqual(len(result.q), fec.BEAT_BYTES)
        self.assertFalse(any(result.p[4:]) or any(result.q[4:]))

    def test_row_one_only(self):
        data, _, parity = small_block()
        result = fec.encode([data[index] for index in sorted(data)], rows=1)
        self.assertEqual(result.p[:4], parity["P"])
        self.assertEqual(result.q, b"")


class LossTest(unittest.TestCase):

    def test_losses(self):
        data, _, parity = small_block()
        cases = []
        for number, line in case_lines("losses_small.txt"):
            kind, *values = line.split()
            if kind == "lose":
                split = values.index("with")
                cases.append({"line": number, "lost": [int(v) for v in values[:split]],
                              "rows": values[split + 1], "pairs": {}})
            elif kind in ("s1", "s2"):
                cases[-1][kind] = hex_bytes(values)
            elif kind == "pair":
                cases[-1]["pairs"][int(values[0])] = (int(values[1], 16), int(values[2], 16))
        self.assertEqual(len(cases), 3)

        for case in cases:
            with self.subTest(line=case["line"]):
                received = {index: fragment for index, fragment in data.items()
                            if index not in case["lost"]}
                p = parity["P"] if "P" in case["rows"] else None
                q = parity["Q"] if "Q" in case["rows"] else None
                s1, s2 = fec.syndromes(received, p, q)
                self.assertEqual(s1[:4], case["s1"])
                self.assertEqual(s2[:4], case["s2"])

                solution = fec.solve(3, received, p is not None, q is not None)
                self.assertTrue(solution.recoverable)
                self.assertEqual(solution.pairs, case["pairs"])
                for index in case["lost"]:
                    rebuilt = fec.rebuild(solution.pairs[index], s1, s2)
                    self.assertEqual(rebuilt[:4], data[index].ljust(4, b"\x00"))


class SolverTest(unittest.TestCase):

    def test_rules(self):
        count = 0
        for number, line in case_lines("solver_rules.txt"):
            changes, k, received, rows, outcome, *lost = line.split()
            received = set() if received == "-" else {int(v) for v in received.split(",")}
            solution = fec.solve(int(k), received, "P" in rows, "Q" in rows, table_with(changes))
            with self.subTest(line=number):
                if outcome == "ok":
                    self.assertTrue(solution.recoverable)
                    self.assertEqual(solution.missing, [int(v) for v in lost])
                    self.assertEqual(sorted(solution.pairs), solution.missing)
                else:
                    self.assertFalse(solution.recoverable)
                    self.assertEqual(solution.reason, outcome)
            count += 1
        self.assertGreater(count, 10)


# ============================================================================
# Trackers
# ============================================================================

def pattern(block, index, length):
    return bytes((7 * block + 33 * index + i) % 256 for i in range(length))


class SequenceRunner:
    """Drives a tracker from a sequence case and formats its events."""

    def __init__(self, test, tracker):
        self.test = test
        self.tracker = tracker
        self.blocks = {}
        self.sender_table = gf.default_table()
        self.sender_copy = 0
        self.block_table = {}
        self.block_copy = {}

    def fragment(self, block, index, count=None):
        """Tag and data of a whole fragment as its sender sends it: the
        first-beat flag set, and the sender's table copy in flag 30."""
        rows, lengths = self.blocks[block]
        k = len(lengths)
        table = self.block_table.setdefault(block, self.sender_table)
        copy = self.block_copy.setdefault(block, self.sender_copy)
        flags = fec.FLAG_FIRST | fec.FLAG_TABLE * copy
        if index in ("P", "Q"):
            coded = count or k
            data = {j: pattern(block, j, lengths[j]) for j in range(coded)}
            p, q = fec.syndromes(data, table=table)
            number = fec.INDEX_P if index == "P" else fec.INDEX_Q
            return fec.Tag(block, number, coded, rows, flags), p if index == "P" else q
        index = int(index)
        return fec.Tag(block, index, k, rows, flags), pattern(block, index, lengths[index])

    def act(self, words):
        action, *args = words
        if action == "block":
            self.blocks[int(args[0])] = (int(args[1]), [int(v) for v in args[2:]])
            return None
        if action in ("rx", "tx", "tail"):
            count = None
            flags = 0
            for option in args[2:]:
                if option == "continues":
                    flags |= fec.FLAG_CONTINUES
                elif option.startswith("count="):
                    count = int(option.split("=")[1])
                else:
                    raise ValueError("unknown option " + option)
            tag, data = self.fragment(int(args[0]), args[1], count)
            if action == "tail":
                flags = tag.flags & ~fec.FLAG_FIRST
            else:
                flags |= tag.flags
            return self.tracker.fragment(replace(tag, flags=flags), data)
        if action == "raw":
            return self.tracker.fragment(fec.Tag.unpack(int(args[0], 16)), bytes(int(args[1])))
        if action == "timeout":
            return self.tracker.timeout(int(args[0]))
        if action == "reset":
            self.tracker.core_reset()
            return None
        if action == "commit":
            # The receiving end loads the copy that the sender switches to
            self.sender_table = table_with(args[0])
            self.test.assertEqual(self.tracker.write_shadow(self.sender_table), fec.OKAY)
            if isinstance(self.tracker, fec.RxTracker):
                self.test.assertEqual(self.tracker.commit(1 - self.sender_copy), fec.OKAY)
            else:
                self.test.assertEqual(self.tracker.commit(), fec.OKAY)
            self.sender_copy = 1 - self.sender_copy
            return []
        if action == "counters":
            expected = dict.fromkeys(self.tracker.counters, 0)
            for item in args:
                name, value = item.split("=")
                self.test.assertIn(name, expected)
                expected[name] = int(value)
            self.test.assertEqual(self.tracker.counters, expected)
            return None
        raise ValueError("unknown action " + action)

    def run(self, name, describe):
        return self.run_lines(case_lines(name), describe)

    def run_lines(self, lines, describe):
        checked = 0
        for number, line in lines:
            words, _, expected = line.partition("->")
            with self.test.subTest(line=number, action=words.strip()):
                events = self.act(words.split())
                if events is None:
                    continue
                for event in events:
                    self.check_event(event)
                got = [text for text in map(describe, events) if text]
                want = [item.strip() for item in expected.split(";") if item.strip()]
                self.test.assertEqual(got, want)
                checked += 1
        return checked

    def check_event(self, event):
        rows_lengths = self.blocks.get(event.block)
        if event.kind == "rebuild":
            index = int(event.detail)
            rows, lengths = rows_lengths
            original = pattern(event.block, index, lengths[index])
            self.test.assertEqual(event.data[:len(original)], original)
            self.test.assertFalse(any(event.data[len(original):]))
            self.test.assertEqual(len(event.data) % fec.BEAT_BYTES, 0)
            self.test.assertEqual(event.tag.flags, fec.FLAG_FIRST)


def describe_rx(event):
    if event.kind == "classify":
        return event.detail
    if event.kind == "close":
        return f"close {event.block} {event.detail}"
    if event.kind == "rebuild":
        return f"rebuild {event.block}.{event.detail}"
    if event.kind == "unrecoverable":
        return f"unrecoverable {event.block} {event.detail}"
    if event.kind == "drop":
        return f"drop {event.detail}"
    return None


def describe_tx(event):
    if event.kind == "forward":
        word = {"coded": "fwd", "uncoded": "uncoded", "plain": "plain"}[event.detail]
        return f"{word} {event.tag.block}.{event.tag.index}"
    if event.kind == "parity":
        row = "P" if event.tag.index == fec.INDEX_P else "Q"
        text = f"{row} {event.block} count {event.tag.count}"
        return text + " partial" if event.tag.flags & fec.FLAG_PARTIAL else text
    if event.kind in ("open", "close"):
        return f"{event.kind} {event.block}" + (f" {event.detail}" if event.detail else "")
    if event.kind == "drop":
        return f"drop {event.detail}"
    return None


class TrackerTest(unittest.TestCase):

    def test_rx_sequence(self):
        runner = SequenceRunner(self, fec.RxTracker())
        original = runner.check_event

        def check(event):
            original(event)
            if event.kind == "forward":
                if event.detail == "passthrough":
                    self.assertEqual(event.tag.flags, fec.FLAG_FIRST | fec.FLAG_PASSTHROUGH)
                else:
                    self.assertEqual(event.tag.flags, fec.FLAG_FIRST | fec.CLASS_CODE[event.detail])
                    self.assertFalse(event.tag.parity)

        runner.check_event = check
        self.assertGreater(runner.run("rx_sequence.txt", describe_rx), 40)

    def test_tx_sequence(self):
        runner = SequenceRunner(self, fec.TxTracker())
        coded = {}
        original = runner.check_event

        def check(event):
            original(event)
            if event.kind == "forward" and event.detail == "coded":
                coded.setdefault(event.block, {})[event.tag.index] = event.data
            if event.kind == "forward" and event.detail == "coded":
                self.assertEqual(event.tag.flags, fec.FLAG_FIRST)
            if event.kind == "forward" and event.detail == "uncoded":
                self.assertEqual((event.tag.rows, event.tag.flags), (0, fec.FLAG_FIRST | fec.FLAG_UNCODED))
            if event.kind == "parity":
                self.assertEqual(event.tag.flags & ~fec.FLAG_PARTIAL, fec.FLAG_FIRST)
                p, q = fec.syndromes(coded[event.block])
                longest = max(fec.beats_of(data) for data in coded[event.block].values())
                self.assertEqual(len(event.data), longest * fec.BEAT_BYTES)
                self.assertEqual(event.data, p if event.tag.index == fec.INDEX_P else q)

        runner.check_event = check
        self.assertGreater(runner.run("tx_sequence.txt", describe_tx), 20)


# Hand-worked: a core reset in mid-fragment, the continues flag and the
# output flags. Block 400 has a three-beat fragment 0 (96 bytes). The tail of
# block 400 fragment 0 is dropped beat by beat until a fragment with the
# first-beat flag, which is then taken whole. Fragment 1 of block 401 ends
# with flag 28, so the index 0 of block 402 that follows goes out uncoded
# and counts in TX_UNCODED, although it would have opened a block. After a
# tlast without flag 28, block 402 opens normally.
TX_FLAGS_CASE = """
block 400  2  96 32
block 401  1  32 32 32
block 402  1  32 32
tail 400 0          -> drop 3
tx 401 0            -> open 401 ; fwd 401.0
tx 401 1 continues  -> fwd 401.1
tx 402 0            -> uncoded 402.0
tx 401 2            -> fwd 401.2 ; close 401 filled ; P 401 count 3
tx 402 0            -> open 402 ; fwd 402.0
tx 402 1 continues  -> fwd 402.1 ; close 402 filled ; P 402 count 2
tail 400 1          -> uncoded 400.1
counters TX_DATA_CODED=5 TX_PARITY_SENT=2 TX_CLOSED_FILLED=2 TX_UNCODED=2 TX_RESET_DROPPED=3
"""

# Hand-worked: an index 0 after flag 28 opens nothing and leaves H alone,
# also when its ID is newer than H. After the reset, an uncoded fragment
# with flag 28 is followed by index 0 of block 800, which goes out uncoded
# but, as the first coded fragment, sets H to 800, so block 700 is behind
# the window. Block 801 then moves H. Index 0 of block 900, newer than H,
# follows flag 28 and is uncoded, and so is its index 1. H stays at 801, so
# block 802 still opens. Index 0 of block 900 without flag 28 before it then
# opens block 900, whose ID was never marked closed.
TX_CONTINUES_AHEAD_CASE = """
block 700  1  32 32
block 800  1  32 32
block 801  1  32 32
block 802  1  32 32
block 900  1  32 32
raw 30100300 32     -> plain 768.0
tx 800 0            -> uncoded 800.0
tx 700 0            -> uncoded 700.0
tx 801 0 continues  -> open 801 ; fwd 801.0
tx 900 0            -> uncoded 900.0
tx 900 1            -> uncoded 900.1
tx 802 0            -> open 802 ; fwd 802.0
tx 900 0            -> open 900 ; fwd 900.0
tx 900 1            -> fwd 900.1 ; close 900 filled ; P 900 count 2
counters TX_DATA_CODED=4 TX_PARITY_SENT=1 TX_CLOSED_FILLED=1 TX_UNCODED=4
"""

# Hand-worked: the RX side takes each block's table copy from flag 30 of its
# opening fragment. Block 500 opens with copy 0. A commit of c1 = 00 loads
# RX copy 1 at once, because no open block uses it, and the sender moves to
# copy 1. Block 501 then opens with copy 1 and cannot rebuild a Q-only loss of
# fragment 1, while block 500 still rebuilds from copy 0.
RX_TABLE_CASE = """
block 9    2  32
block 500  2  32 32 32
block 501  2  32 32 32
tail 9 0        -> drop 1
rx 500 0        -> new
commit c1=00    ->
rx 501 0        -> new
rx 500 2        -> open
rx 500 Q        -> open
rx 501 2        -> open
rx 501 Q        -> open
timeout 500     -> close 500 timeout ; rebuild 500.1
timeout 501     -> close 501 timeout ; unrecoverable 501 zero
counters RX_DATA_FOLDED=4 RX_PARITY_FOLDED=2 RX_CLOSED_TIMEOUT=2 RX_REBUILT=1 RX_UNRECOVERABLE=1 RX_RESET_DROPPED=1
"""


class FlagTest(unittest.TestCase):

    def test_tx_reset_and_continues(self):
        runner = SequenceRunner(self, fec.TxTracker())
        events = []
        original = runner.check_event

        def check(event):
            original(event)
            events.append(event)

        runner.check_event = check
        self.assertEqual(runner.run_lines(text_lines(TX_FLAGS_CASE), describe_tx), 8)
        uncoded = [event for event in events if event.detail == "uncoded"]
        self.assertEqual([event.tag.flags for event in uncoded],
                         [fec.FLAG_FIRST | fec.FLAG_UNCODED] * 2)

    def test_tx_continues_ahead_of_h(self):
        runner = SequenceRunner(self, fec.TxTracker())
        self.assertEqual(runner.run_lines(text_lines(TX_CONTINUES_AHEAD_CASE), describe_tx), 9)
        self.assertEqual(runner.tracker.history.highest, 900)

    def test_rx_table_from_flag(self):
        runner = SequenceRunner(self, fec.RxTracker())
        self.assertEqual(runner.run_lines(text_lines(RX_TABLE_CASE), describe_rx), 10)
        self.assertEqual(runner.tracker.tables.current, 1)
        self.assertEqual(runner.tracker.tables.copies[1][1], 0x00)
        self.assertEqual(runner.tracker.tables.copies[0][1], 0x02)

    def test_tx_table_flag(self):
        # Block 600 opens with copy 0; the commit loads copy 1 at once, so
        # block 601 uses copy 1, and all its coded fragments carry flag 30
        tracker = fec.TxTracker()
        first = fec.Tag(600, 0, 2, 2, fec.FLAG_FIRST)
        tracker.fragment(first, bytes(32))
        self.assertEqual(tracker.write_shadow([0x11] * gf.TABLE_ENTRIES), fec.OKAY)
        self.assertEqual(tracker.commit(), fec.OKAY)
        events = tracker.fragment(fec.Tag(601, 0, 1, 2, fec.FLAG_FIRST), bytes(32))
        flags = [(event.kind, event.tag.flags) for event in events if event.tag]
        self.assertEqual(flags, [("forward", fec.FLAG_FIRST | fec.FLAG_TABLE),
                                 ("parity", fec.FLAG_FIRST | fec.FLAG_TABLE),
                                 ("parity", fec.FLAG_FIRST | fec.FLAG_TABLE)])
        events = tracker.fragment(fec.Tag(600, 1, 2, 2, fec.FLAG_FIRST), bytes(32))
        self.assertEqual([event.tag.flags for event in events if event.tag],
                         [fec.FLAG_FIRST] * 3)

    def test_beat_words(self):
        tag = fec.Tag(7, 14, 3, 2, fec.FLAG_FIRST | fec.FLAG_PARTIAL)
        words = fec.beat_words(tag, 3)
        self.assertEqual(words, [0x2A3E0007, 0x0A3E0007, 0x0A3E0007])


class TableCopiesTest(unittest.TestCase):

    def test_tx_commit_waits_and_refuses(self):
        first = [0x11] * gf.TABLE_ENTRIES
        second = [0x22] * gf.TABLE_ENTRIES
        tables = fec.TableCopies(direction="tx")
        self.assertEqual(tables.write_shadow(first), fec.OKAY)
        self.assertEqual(tables.commit(in_use={0}), fec.OKAY)
        self.assertEqual((tables.current, tables.copies[1], tables.busy), (1, first, False))

        # copy 0 is the target and still in use: the load waits, and the
        # shadow table and the commit bit refuse writes until it happens
        self.assertEqual(tables.write_shadow(second), fec.OKAY)
        self.assertEqual(tables.commit(in_use={0, 1}), fec.OKAY)
        self.assertEqual((tables.current, tables.busy), (1, True))
        self.assertEqual(tables.write_shadow(first), fec.SLVERR)
        self.assertEqual(tables.commit(in_use={1}), fec.SLVERR)
        tables.load(in_use={0, 1})
        self.assertTrue(tables.busy)
        tables.load(in_use={1})
        self.assertEqual((tables.current, tables.copies[0], tables.busy), (0, second, False))
        self.assertEqual(tables.shadow, second)

        # A core reset alone keeps the copies and the current copy, and
        # both resets at once bring back the default table
        tables.core_reset()
        self.assertEqual(tables.copies, [second, first])
        self.assertEqual(tables.current, 0)
        tables.reset_both()
        self.assertEqual(tables.copies, [gf.default_table()] * 2)
        self.assertEqual((tables.current, tables.busy), (0, False))
        self.assertEqual((tables.shadow, tables.committed), (gf.default_table(),) * 2)

    def test_rx_commit_loads_named_copy(self):
        table = [0x33] * gf.TABLE_ENTRIES
        tables = fec.TableCopies(direction="rx")
        tables.write_shadow(table)
        self.assertEqual(tables.commit(in_use={0}, copy=0), fec.OKAY)
        self.assertTrue(tables.busy)
        self.assertEqual(tables.copies[0], gf.default_table())
        tables.load(in_use=set())
        self.assertEqual((tables.current, tables.copies[0], tables.busy), (0, table, False))
        self.assertEqual(tables.copies[1], gf.default_table())

    def test_core_reset_keeps_copies(self):
        first = [0x11] * gf.TABLE_ENTRIES
        second = [0x22] * gf.TABLE_ENTRIES
        third = [0x33] * gf.TABLE_ENTRIES
        fourth = [0x44] * gf.TABLE_ENTRIES
        tracker = fec.TxTracker()
        tables = tracker.tables
        tracker.write_shadow(first)
        tracker.commit()
        tracker.core_reset()
        self.assertEqual((tables.current, tables.copies), (1, [gf.default_table(), first]))

        # A load that waits for an open block takes place during the reset
        tracker.fragment(fec.Tag(800, 0, 2, 2, fec.FLAG_FIRST), bytes(32))
        tracker.write_shadow(second)
        tracker.commit()
        tracker.fragment(fec.Tag(801, 0, 2, 2, fec.FLAG_FIRST), bytes(32))
        tracker.write_shadow(third)
        tracker.commit()
        self.assertEqual((tables.current, tables.copies, tables.busy), (0, [second, first], True))
        tracker.core_reset()
        self.assertEqual((tables.current, tables.copies, tables.busy), (1, [second, third], False))

        # A commit during the reset has no block to wait for
        tracker.write_shadow(fourth)
        self.assertEqual(tracker.commit(), fec.OKAY)
        self.assertEqual((tables.current, tables.copies, tables.busy), (0, [fourth, third], False))

        tracker = fec.RxTracker()
        tables = tracker.tables
        tracker.fragment(fec.Tag(810, 0, 2, 2, fec.FLAG_FIRST | fec.FLAG_TABLE), bytes(32))
        tracker.write_shadow(first)
        tracker.commit(1)
        self.assertTrue(tables.busy)
        tracker.core_reset()
        self.assertEqual((tables.current, tables.copies, tables.busy), (1, [gf.default_table(), first], False))

    def test_cfg_reset_keeps_copies(self):
        first = [0x11] * gf.TABLE_ENTRIES
        second = [0x22] * gf.TABLE_ENTRIES
        tables = fec.TableCopies(direction="tx")
        tables.write_shadow(first)
        tables.commit(in_use=set())
        tables.write_shadow(second)
        tables.commit(in_use={0})
        self.assertTrue(tables.busy)

        # The pending load is dropped, and the committed table it would
        # have loaded is back at the default
        tables.cfg_reset()
        self.assertEqual((tables.shadow, tables.committed), (gf.default_table(),) * 2)
        self.assertEqual((tables.current, tables.copies, tables.busy), (1, [gf.default_table(), first], False))
        tables.load(in_use=set())
        self.assertEqual((tables.current, tables.copies), (1, [gf.default_table(), first]))

    def test_both_resets(self):
        first = [0x11] * gf.TABLE_ENTRIES
        for direction, copy in (("tx", None), ("rx", 1)):
            with self.subTest(direction=direction):
                tables = fec.TableCopies(direction=direction)
                tables.write_shadow(first)
                tables.commit(in_use=set(), copy=copy)
                tables.write_shadow(first)
                tables.commit(in_use={0, 1}, copy=copy)
                self.assertEqual((tables.current, tables.busy), (1, True))
                tables.reset_both()
                self.assertEqual(tables.copies, [gf.default_table()] * 2)
                self.assertEqual((tables.current, tables.busy), (0, False))


# ============================================================================
# Two link ends
# ============================================================================

# Any table whose entry 1 differs from the default one will do
TABLE_A = [0x8E, 0x47, 0xAD, 0xD8, 0x6C, 0x36, 0x1B, 0x83,
           0xCF, 0xE9, 0xFA, 0x7D, 0xB0, 0x58]


def carry(events, lost):
    """Fragments that the sender's tx_out offers and the link delivers."""
    for event in events:
        if event.kind in ("forward", "parity"):
            if (event.block, event.tag.index) not in lost:
                yield event.tag, event.data


def reorder(carried, first):
    """The listed fragments in the listed order, then the rest as sent."""
    rank = {key: position for position, key in enumerate(first)}
    return sorted(carried, key=lambda item: rank.get((item[0].block, item[0].index), len(first)))


def held_back(carried, key, places):
    """One fragment falls behind the next few, one neighbour swap at a time."""
    delivered = list(carried)
    start = [(tag.block, tag.index) for tag, _ in delivered].index(key)
    for position in range(start, start + places):
        delivered[position], delivered[position + 1] = delivered[position + 1], delivered[position]
    return delivered


class LinkTest(unittest.TestCase):
    """A sender and a receiver, with tx_out carried to rx_in in order or
    reordered by a link."""

    def send(self, sender, receiver, order, length, lost, link=None):
        """Send (block, index, k) in order, with flag 28 on every fragment
        that another index than 0 follows. Return the rebuilt fragments, with
        the fragment whose arrival rebuilt each, or None for a timeout."""
        rebuilt = {}
        self.unrecoverable = []
        self.classes = {}
        self.closes = []
        sent = []
        for position, (block, index, k) in enumerate(order):
            following = order[position + 1:position + 2]
            flags = fec.FLAG_FIRST
            if following and following[0][1] != 0:
                flags |= fec.FLAG_CONTINUES
            tag = fec.Tag(block, index, k, 2, flags)
            sent += carry(sender.fragment(tag, pattern(block, index, length)), lost)

        # The sender does not depend on the receiver, so the link can
        # reorder the whole stream
        for carried, data in link(sent) if link else sent:
            for event in receiver.fragment(carried, data):
                self.record(rebuilt, event, (carried.block, carried.index))

        # Every block still open at the receiver times out
        for context in list(receiver.contexts):
            for event in receiver.timeout(context.block):
                self.record(rebuilt, event, None)
        self.assertEqual(sender.contexts, [])
        return rebuilt

    def record(self, rebuilt, event, cause):
        if event.kind == "classify":
            self.classes[(event.block, event.tag.index)] = event.detail
        if event.kind == "close":
            self.closes.append((event.block, event.detail, cause))
        if event.kind == "unrecoverable":
            self.unrecoverable.append(event.block)
        if event.kind == "rebuild":
            rebuilt[(event.block, int(event.detail))] = (event.data, cause)

    def blocks(self, first, count):
        return [(block, index, 3) for block in range(first, first + count) for index in range(3)]

    def assert_rebuilt(self, rebuilt, lost, length):
        wrong = [key for key in sorted(lost)
                 if key not in rebuilt or rebuilt[key][0] != pattern(*key, length)]
        self.assertEqual(wrong, [])
        self.assertEqual(sorted(rebuilt), sorted(lost))
        self.assertEqual(self.unrecoverable, [])

    def change_table(self, sender, receiver, table):
        self.assertEqual(receiver.write_shadow(table), fec.OKAY)
        self.assertEqual(receiver.commit(1 - sender.tables.current), fec.OKAY)
        self.assertFalse(receiver.tables.busy)
        self.assertEqual(sender.write_shadow(table), fec.OKAY)
        self.assertEqual(sender.commit(), fec.OKAY)

    def test_sender_core_reset(self):
        # Blocks of k 3 and h 2 lose data 1 and P, so data 1 comes from Q
        sender = fec.TxTracker()
        receiver = fec.RxTracker()
        self.change_table(sender, receiver, TABLE_A)
        self.assertEqual(sender.tables.current, 1)
        lost = {(700, 1), (700, fec.INDEX_P)}
        self.assert_rebuilt(self.send(sender, receiver, self.blocks(700, 1), 64, lost), {(700, 1)}, 64)

        sender.core_reset()
        lost = {(block, index) for block in (701, 702, 703) for index in (1, fec.INDEX_P)}
        rebuilt = self.send(sender, receiver, self.blocks(701, 3), 64, lost)
        self.assert_rebuilt(rebuilt, {(block, 1) for block in (701, 702, 703)}, 64)

    def test_receiver_core_reset(self):
        sender = fec.TxTracker()
        receiver = fec.RxTracker()
        self.assertEqual(receiver.write_shadow(TABLE_A), fec.OKAY)
        self.assertEqual(receiver.commit(1), fec.OKAY)
        self.assertFalse(receiver.tables.busy)

        # The sender has not committed yet and still codes with the default
        receiver.core_reset()
        lost = {(block, index) for block in (710, 711, 712) for index in (1, fec.INDEX_P)}
        rebuilt = self.send(sender, receiver, self.blocks(710, 3), 64, lost)
        self.assert_rebuilt(rebuilt, {(block, 1) for block in (710, 711, 712)}, 64)

        # The sender's commit then finishes the change
        self.assertEqual(sender.write_shadow(TABLE_A), fec.OKAY)
        self.assertEqual(sender.commit(), fec.OKAY)
        lost = {(713, 1), (713, fec.INDEX_P)}
        self.assert_rebuilt(self.send(sender, receiver, self.blocks(713, 1), 64, lost), {(713, 1)}, 64)

    def test_eviction_spares_arriving_block(self):
        # Blocks A to E, k 4 and h 2, with 8-beat fragments. B is finished
        # with its parity when E needs a context, while A holds only A0.
        a, b, c, d, e = range(17000, 17005)
        order = [(a, 0), (b, 0), (c, 0), (d, 0), (b, 1), (b, 2), (b, 3), (e, 0),
                 (a, 1), (a, 2), (a, 3)]
        order += [(block, index) for block in (c, d, e) for index in (1, 2, 3)]
        sender = fec.TxTracker()
        receiver = fec.RxTracker()
        lost = {(a, 2), (b, 2)}
        rebuilt = self.send(sender, receiver, [(block, index, 4) for block, index in order], 256, lost)

        self.assert_rebuilt(rebuilt, lost, 256)
        self.assertEqual(rebuilt[(b, 2)][1], (e, 0))
        self.assertEqual(rebuilt[(a, 2)][1], None)
        self.assertEqual(sender.counters["TX_CLOSED_FILLED"], 5)
        self.assertEqual(sender.counters["TX_CLOSED_EVICTED"], 0)

        # Only the parity of C, D and E, which arrive complete, is late
        self.assertEqual(receiver.counters["RX_LATE"], 6)
        self.assertEqual(receiver.counters["RX_CLOSED_EVICTED"], 1)

    def test_sprayed_eviction_takes_solvable_block(self):
        # Blocks A to E have h 2 and 8-beat fragments, A k 5 and B to E k 4.
        # The parity of A and B overtakes A3 and A4, so when E0 needs a
        # context, A holds both rows but misses three fragments, while B
        # misses B2 alone.
        a, b, c, d, e = range(18000, 18005)
        sizes = {a: 5, b: 4, c: 4, d: 4, e: 4}
        order = [(block, index, k) for block, k in sizes.items() for index in range(k)]
        first = [(a, 0), (b, 0), (a, 1), (b, 1), (b, 3),
                 (a, fec.INDEX_P), (a, fec.INDEX_Q), (b, fec.INDEX_P), (b, fec.INDEX_Q),
                 (c, 0), (d, 0), (e, 0), (a, 3), (a, 4)]
        sender = fec.TxTracker()
        receiver = fec.RxTracker()
        lost = {(a, 2), (b, 2)}
        rebuilt = self.send(sender, receiver, order, 256, lost,
                            link=lambda sent: reorder(sent, first))

        self.assert_rebuilt(rebuilt, lost, 256)
        self.assertEqual(rebuilt[(b, 2)][1], (e, 0))
        self.assertEqual(rebuilt[(a, 2)][1], None)
        self.assertEqual([self.classes[(a, index)] for index in (3, 4)], ["open", "open"])
        self.assertEqual(sender.counters["TX_CLOSED_FILLED"], 5)
        self.assertEqual(receiver.counters["RX_CLOSED_EVICTED"], 1)
        self.assertEqual(receiver.counters["RX_LATE"], 6)

    def test_sprayed_link_evicts_solvable_block_first(self):
        # Four interleaved blocks of k 8 with 32-beat fragments. The link
        # loses 231.4, 231.5 and 232.2, and 231.7 falls behind the parity of
        # 231 and the first fragment of 235. Block 232 can then be solved
        # and goes before the older 231, which still waits for 231.7.
        # Block 236 later evicts 231, now short of 4 and 5 with P and Q.
        order = [tuple(int(value) for value in item.split("."))
                 for item in SPRAYED_ORDER.split()]
        remaining = {233: 3, 234: 3, 235: 1, 236: 1}
        order += [(block, index) for index in range(1, 8)
                  for block, start in remaining.items() if index >= start]
        sender = fec.TxTracker()
        receiver = fec.RxTracker()
        lost = {(231, 4), (231, 5), (232, 2)}
        rebuilt = self.send(sender, receiver, [(block, index, 8) for block, index in order],
                            1024, lost, link=lambda sent: held_back(sent, (231, 7), 3))

        self.assert_rebuilt(rebuilt, lost, 1024)
        evictions = [(block, cause) for block, reason, cause in self.closes if reason == "evicted"]
        self.assertEqual(evictions, [(232, (235, 0)), (231, (236, 0))])
        self.assertEqual(self.classes[(231, 7)], "open")
        self.assertEqual(sender.counters["TX_CLOSED_EVICTED"], 0)
        self.assertEqual(receiver.counters["RX_LATE"], 8)


# Sender order up to the first fragment of 236, each index k - 1 followed by
# the block's P and Q
SPRAYED_ORDER = """
231.0 232.0 231.1 232.1 231.2 232.2 231.3 232.3
233.0 231.4 232.4 234.0 231.5 232.5 233.1 232.6
234.1 232.7 231.6 233.2 231.7 235.0 234.2 236.0
"""


# Hand-worked: which block an RX eviction closes. Block 123 misses only
# fragment 2 and holds Q, so it can be solved now and goes first, although
# 122 holds both rows and 120 to 122 are older. Block 122, short of three
# fragments with P and Q, then goes before 120 (no parity) and 121 (P only).
# Block 124 has h 1, so P is all its rows and it also goes before 121. A
# parity count of 2 leaves 125 short of fragment 1 alone, which P rebuilds,
# so 125 goes before 121 too. Then 121 goes, having P, and last the
# oldest, 120.
RX_EVICTION_CASE = """
block 120  2  32 32
block 121  2  32 32 32
block 122  2  32 32 32 32
block 123  2  32 32 32
block 124  1  32 32 32
block 125  2  32 32 32 32
block 126  2  32 32
block 127  2  32 32
block 128  2  32 32
block 129  2  32 32
rx 120 0         -> new
rx 121 0         -> new
rx 121 P         -> open
rx 122 0         -> new
rx 122 P         -> open
rx 122 Q         -> open
rx 123 0         -> new
rx 123 1         -> open
rx 123 Q         -> open
rx 124 0         -> new ; close 123 evicted ; rebuild 123.2
rx 124 P         -> open
rx 125 0         -> new ; close 122 evicted ; unrecoverable 122 rows
rx 126 0         -> new ; close 124 evicted ; unrecoverable 124 rows
rx 125 P count=2 -> open
rx 127 0         -> new ; close 125 evicted ; rebuild 125.1
rx 128 0         -> new ; close 121 evicted ; unrecoverable 121 rows
rx 129 0         -> new ; close 120 evicted ; unrecoverable 120 rows
counters RX_DATA_FOLDED=11 RX_PARITY_FOLDED=6 RX_CLOSED_EVICTED=6 RX_REBUILT=2 RX_UNRECOVERABLE=4
"""


class EvictionTest(unittest.TestCase):

    def test_rx_eviction_order(self):
        runner = SequenceRunner(self, fec.RxTracker())
        self.assertEqual(runner.run_lines(text_lines(RX_EVICTION_CASE), describe_rx), 17)


if __name__ == "__main__":
    unittest.main()
