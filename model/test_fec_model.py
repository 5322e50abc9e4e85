# ============================================================================
# test_fec_model.py : reference model against hand-worked cases
# ============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gf
import fec_model as fec

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def case_lines(name):
    for number, line in enumerate((CASES / name).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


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
        self.block_table = {}

    def fragment(self, block, index, count=None):
        rows, lengths = self.blocks[block]
        k = len(lengths)
        if index in ("P", "Q"):
            coded = count or k
            table = self.block_table.setdefault(block, self.sender_table)
            data = {j: pattern(block, j, lengths[j]) for j in range(coded)}
            p, q = fec.syndromes(data, table=table)
            number = fec.INDEX_P if index == "P" else fec.INDEX_Q
            return fec.Tag(block, number, coded, rows), p if index == "P" else q
        self.block_table.setdefault(block, self.sender_table)
        index = int(index)
        return fec.Tag(block, index, k, rows), pattern(block, index, lengths[index])

    def act(self, words):
        action, *args = words
        if action == "block":
            self.blocks[int(args[0])] = (int(args[1]), [int(v) for v in args[2:]])
            return None
        if action in ("rx", "tx"):
            count = None
            if len(args) > 2:
                count = int(args[2].split("=")[1])
            tag, data = self.fragment(int(args[0]), args[1], count)
            return self.tracker.fragment(tag, data)
        if action == "raw":
            return self.tracker.fragment(fec.Tag.unpack(int(args[0], 16)), bytes(int(args[1])))
        if action == "timeout":
            return self.tracker.timeout(int(args[0]))
        if action == "reset":
            self.tracker.core_reset()
            return None
        if action == "commit":
            self.sender_table = table_with(args[0])
            self.tracker.commit(self.sender_table)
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
        checked = 0
        for number, line in case_lines(name):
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
            self.test.assertEqual(event.tag.flags, 0)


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
                    self.assertEqual(event.tag.flags, fec.FLAG_PASSTHROUGH)
                else:
                    self.assertEqual(event.tag.flags, fec.CLASS_CODE[event.detail])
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
            if event.kind == "forward" and event.detail == "uncoded":
                self.assertEqual((event.tag.rows, event.tag.flags), (0, fec.FLAG_UNCODED))
            if event.kind == "parity":
                p, q = fec.syndromes(coded[event.block])
                longest = max(fec.beats_of(data) for data in coded[event.block].values())
                self.assertEqual(len(event.data), longest * fec.BEAT_BYTES)
                self.assertEqual(event.data, p if event.tag.index == fec.INDEX_P else q)

        runner.check_event = check
        self.assertGreater(runner.run("tx_sequence.txt", describe_tx), 20)


class TableCopiesTest(unittest.TestCase):

    def test_commit_waits_for_a_free_copy(self):
        first = [0x11] * gf.TABLE_ENTRIES
        second = [0x22] * gf.TABLE_ENTRIES
        tables = fec.TableCopies()
        tables.commit(first, in_use={0})
        self.assertEqual((tables.current, tables.copies[1], tables.pending), (1, first, False))
        tables.commit(second, in_use={0, 1})
        self.assertEqual((tables.current, tables.pending), (1, True))
        tables.load(in_use={1})
        self.assertEqual((tables.current, tables.copies[0], tables.pending), (0, second, False))
        tables.reset()
        self.assertEqual(tables.copies, [second, second])
        self.assertEqual(tables.current, 0)


if __name__ == "__main__":
    unittest.main()
