#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-test of the r2c reference model
# =============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from r2c_model import ARRAY, READ_ONLY, REG_CONTROL, REG_COLUMNS, REG_DESC, REG_GROUP, REG_REVISION
from r2c_model import REG_STATUS, REVISION
from r2c_model import WIDTH_BYTES, Model, UnsettledCase, Walk, form_passes
from r2c_rows import Null, Obj, configure, encode_row, schema

import gen_cases

HEADER_16_14 = 16 | 14 << 32
REFERENCE    = [0x0123456789ABCDEF, 0x1111111111111111, 0x2222222222222222,
                0x3333333333333333, 0x4444444444444444, 0x5555555555555555,
                6, 7, 8, 9, 10, 11, 12, 13]


def start(leaves, group=64):
    model = Model()
    configure(model, leaves, group)
    model.write(REG_CONTROL, 1)
    return model


def summary(model):
    """(column, kind, level, last, error, words) of every block, in order."""
    return [(block.column, block.kind, block.level, block.last, block.error, block.words)
            for block in model.blocks]


def counts(model):
    return tuple(model.counters[name] for name in ("ROWS", "DISCARDS", "ERRORS", "BLOCKS", "READS"))


# =============================================================================
# Reference row
# =============================================================================

class ReferenceRow(unittest.TestCase):

    def test_encoding(self):
        self.assertEqual(encode_row(REFERENCE), [HEADER_16_14, 0] + REFERENCE)

    def test_eight_reads_six_values(self):
        model = start([((field,), 8) for field in range(6)])
        model.row([HEADER_16_14, 0] + REFERENCE, user=True)
        model.finish()

        expected = []
        for column in range(6):
            expected.append((column, 0, 0, 1, 0, [REFERENCE[column]]))
            expected.append((column, 2, 0, 1, 0, [1]))
        self.assertEqual(summary(model), expected)
        self.assertEqual(counts(model), (1, 0, 0, 12, 8))

    def test_beat_lines(self):
        model = start([((0,), 8)])
        model.row([HEADER_16_14, 0] + REFERENCE, user=True)
        model.finish()

        lines = model.expect_lines()
        self.assertEqual(lines[0], "1" + "000" + "10" + "01" + "000000ff"
                         + "0" * 48 + "0123456789abcdef")
        self.assertEqual(lines[1], "1" + "000" + "12" + "01" + "000000ff" + "0" * 63 + "1")
        self.assertEqual(lines[2], "0" * 80)
        self.assertTrue(all(len(line) == 76 for line in model.stimulus_lines()))
        stimulus = model.stimulus_lines()
        self.assertEqual(stimulus[-6], "2" + "0" * 59 + "00000001" + "00000000")
        self.assertEqual(stimulus[-5][:12], "1000ffffffff")
        self.assertEqual(stimulus[-2][:12], "1003ffffffff")
        self.assertEqual(stimulus[-1], "0" * 76)
        self.assertEqual(model.count_lines(), ["00000001", "00000000", "00000000",
                                               "00000002", "00000003"])


# =============================================================================
# Nulls at two levels
# =============================================================================

class NullLevels(unittest.TestCase):

    def test_null_struct_against_null_field(self):
        null_struct = encode_row([None])
        null_field = encode_row([[None, 0x1122334455667788]])
        self.assertEqual(null_struct, [3 | 1 << 32, 1, 0])
        self.assertEqual(null_field, [7 | 1 << 32, 0, 24 | 32 << 32,
                                      2, 1, 0, 0x1122334455667788])

        model = start([((0, 0), 8), ((0, 1), 4)])
        model.row(null_struct)
        model.row(null_field, user=True)
        model.finish()

        self.assertEqual(summary(model), [
            (0, 2, 0, 1, 0, [0b10]),
            (0, 0, 1, 1, 0, [0, 0]),
            (0, 2, 1, 1, 0, [0b00]),
            (1, 0, 1, 1, 0, [0x55667788 << 32]),
            (1, 2, 1, 1, 0, [0b10]),
        ])
        self.assertEqual(counts(model), (2, 0, 0, 5, 2 + 6))

    def test_field_beyond_count(self):
        model = start([((1,), 8)])
        model.row(encode_row([5]), user=True)
        model.finish()
        self.assertEqual(summary(model), [(0, 0, 0, 1, 0, [0]), (0, 2, 0, 1, 0, [0])])
        self.assertEqual(counts(model), (1, 0, 0, 2, 1))

    def test_bitmap_word_held(self):
        model = start([((0, ARRAY, 0), 8), ((0, ARRAY, 1), 8)])
        model.row(encode_row([[[1, 2], [3, 4], None]]), user=True)
        model.finish()
        self.assertEqual(counts(model)[4], 4 + 6 + 5)

    def test_second_bitmap_word(self):
        model = start([((0, ARRAY), 8)])
        model.row(encode_row([list(range(70))]), user=True)
        model.finish()
        self.assertEqual(counts(model)[4], 4 + 2 + 70)


# =============================================================================
# Lists and block ends
# =============================================================================

class Lists(unittest.TestCase):

    def test_empty_list_ends_group(self):
        model = start([((0, ARRAY), 2)])
        model.row(encode_row([[1, 2, 3]]))
        model.row(encode_row([[]]), user=True)
        model.row(encode_row([[]]), user=True)
        model.finish()

        self.assertEqual(summary(model), [
            (0, 2, 0, 1, 0, [0b11]),
            (0, 1, 0, 1, 0, [3 | 3 << 32]),
            (0, 0, 1, 1, 0, [1 | 2 << 16 | 3 << 32]),
            (0, 2, 1, 1, 0, [0b111]),
            (0, 2, 0, 1, 0, [1]),
            (0, 1, 0, 1, 0, [0]),
            (0, 0, 1, 1, 0, []),
            (0, 2, 1, 1, 0, []),
        ])
        self.assertEqual(counts(model), (3, 0, 0, 8, 8 + 4 + 4))

        empty = model.expect_lines()[-3]
        self.assertEqual(empty, "1" + "000" + "14" + "01" + "00000000" + "0" * 64)

    def test_exactly_sixteen_words(self):
        values = [0x100 + index for index in range(16)]
        model = start([((0, ARRAY), 8)])
        model.row(encode_row([values]), user=True)
        model.finish()

        self.assertEqual(summary(model), [
            (0, 2, 0, 1, 0, [1]),
            (0, 1, 0, 1, 0, [16]),
            (0, 0, 1, 1, 0, values),
            (0, 2, 1, 1, 0, [0xFFFF]),
        ])
        beats = list(model.blocks[2].beats())
        self.assertEqual([(keep, last) for _, keep, last in beats],
                         [(0xFFFFFFFF, 0)] * 3 + [(0xFFFFFFFF, 1)])
        self.assertEqual(beats[3][0], 0x10F << 192 | 0x10E << 128 | 0x10D << 64 | 0x10C)

    def test_seventeen_words(self):
        values = list(range(17))
        model = start([((0, ARRAY), 8)])
        model.row(encode_row([values]), user=True)
        model.finish()

        self.assertEqual(summary(model), [
            (0, 0, 1, 0, 0, values[:16]),
            (0, 2, 0, 1, 0, [1]),
            (0, 1, 0, 1, 0, [17]),
            (0, 0, 1, 1, 0, [16]),
            (0, 2, 1, 1, 0, [0x1FFFF]),
        ])


# =============================================================================
# Failed checks and discarded rows
# =============================================================================

GOOD_ROW = [8 | 2 << 32, 0, 32 | 32 << 32, 0x55, 2, 0, 0xAA, 0xBB]
LEAVES   = [((0, 0), 8), ((1,), 8)]


def run_row(words):
    model = start(LEAVES)
    model.row(words, user=True)
    model.finish()
    return model


class Checks(unittest.TestCase):

    def assert_row_null(self, model, rows_counts):
        self.assertEqual(summary(model), [
            (0, 2, 0, 1, 1, [0]),
            (0, 0, 1, 1, 0, [0]),
            (0, 2, 1, 1, 0, [0]),
            (1, 0, 0, 1, 1, [0]),
            (1, 2, 0, 1, 1, [0]),
        ])
        self.assertEqual(counts(model), rows_counts)

    def assert_object_failed(self, model, reads):
        self.assertEqual(summary(model), [
            (0, 2, 0, 1, 1, [0]),
            (0, 0, 1, 1, 0, [0]),
            (0, 2, 1, 1, 0, [0]),
            (1, 0, 0, 1, 0, [0x55]),
            (1, 2, 0, 1, 0, [1]),
        ])
        self.assertEqual(counts(model), (1, 0, 1, 5, reads))

    def object_row(self, **override):
        return encode_row([Obj([0xAA, 0xBB], **override), 0x55])

    def test_good_row(self):
        self.assertEqual(encode_row([[0xAA, 0xBB], 0x55]), GOOD_ROW)
        model = run_row(GOOD_ROW)
        self.assertEqual(summary(model), [
            (0, 2, 0, 1, 0, [1]),
            (0, 0, 1, 1, 0, [0xAA]),
            (0, 2, 1, 1, 0, [1]),
            (1, 0, 0, 1, 0, [0x55]),
            (1, 2, 0, 1, 0, [1]),
        ])
        self.assertEqual(counts(model), (1, 0, 0, 5, 6 + 3))

    def test_length_zero(self):
        self.assert_row_null(run_row([2 << 32] + GOOD_ROW[1:]), (1, 1, 1, 5, 2))

    def test_length_over_bank(self):
        row = encode_row([[0xAA, 0xBB], 0x55], tail=249)
        self.assertEqual(len(row), 257)
        self.assert_row_null(run_row(row), (1, 1, 1, 5, 2))

    def test_early_last(self):
        self.assert_row_null(run_row(GOOD_ROW[:7]), (1, 1, 1, 5, 2))

    def test_late_last(self):
        self.assert_row_null(run_row(GOOD_ROW + [0]), (1, 1, 1, 5, 2))

    def test_root_count_too_large(self):
        row = [8 | 7 << 32] + GOOD_ROW[1:]
        self.assert_row_null(run_row(row), (1, 0, 2, 5, 2))

    def test_offset_misaligned(self):
        self.assert_object_failed(run_row(self.object_row(offset=33)), 3 + 3)

    def test_length_misaligned(self):
        self.assert_object_failed(run_row(self.object_row(length=36)), 3 + 3)

    def test_offset_on_header(self):
        self.assert_object_failed(run_row(self.object_row(offset=0)), 3 + 3)

    def test_length_zero_object(self):
        self.assert_object_failed(run_row(self.object_row(length=0)), 3 + 3)

    def test_length_beyond_row(self):
        self.assert_object_failed(run_row(self.object_row(length=40)), 3 + 3)

    def test_offset_beyond_row(self):
        self.assert_object_failed(run_row(self.object_row(offset=64, length=8)), 3 + 3)

    def test_count_beyond_length(self):
        self.assert_object_failed(run_row(self.object_row(count=5)), 4 + 3)

    def test_count_at_limit(self):
        model = run_row(self.object_row(count=2 ** 32 - 1))
        self.assertEqual(counts(model)[2], 1)


# =============================================================================
# Passes, groups and registers
# =============================================================================

class Configuration(unittest.TestCase):

    def test_passes(self):
        words = schema([((field,), 8) for field in range(9)]
                       + [((9, ARRAY), 4), ((10, 0), 1), ((10, 1), 2), ((11,), 8)])
        words[1] |= 0x3F << 18
        passes = form_passes(words)
        self.assertEqual([[leaf.column for leaf in one.leaves] for one in passes],
                         [list(range(8)), [8], [9], [10, 11], [12]])

    def test_group_ends(self):
        model = start([((0,), 8)], group=3)
        for index in range(7):
            model.row(encode_row([index]), user=index in (4, 6))
        model.finish()
        self.assertEqual(model.group_rows, [3, 2, 2])

    def test_bank_fit(self):
        model = start([((0,), 8)])
        for index in range(12):
            model.row(encode_row([index], tail=97), user=index == 11)
        self.assertEqual(model.group_rows, [8, 4])

        model = start([((0,), 8)])
        for index in range(9):
            model.row(encode_row([index], tail=125), user=index == 8)
        self.assertEqual(model.group_rows, [8, 1])

    def test_discarded_row_takes_one_word(self):
        model = start([((0,), 8)])
        for index in range(4):
            model.row(encode_row([index], tail=252))
        model.row([0, 0, 0, 0])
        model.row(encode_row([]))
        model.row(encode_row([], tail=1), user=True)
        self.assertEqual(model.group_rows, [6, 1])

    def test_register_outcomes(self):
        model = Model()
        self.assertEqual(model.write(REG_GROUP, 0), 1)
        self.assertEqual(model.write(REG_GROUP, 65), 1)
        self.assertEqual(model.write(REG_GROUP, 0x80), 1)
        self.assertEqual(model.write(REG_GROUP, 64), 0)
        self.assertEqual(model.write(REG_COLUMNS, 65), 1)
        self.assertEqual(model.write(REG_STATUS, 0), 1)
        self.assertEqual(model.write(REG_REVISION, 0), 1)
        self.assertEqual(model.write(0x028, 0), 1)
        self.assertEqual(model.write(0x200, 0), 1)
        self.assertEqual(model.write(REG_DESC + 1, 0), 1)
        self.assertEqual(model.write(REG_DESC + 4 * 63, 0xFFFFFFFF), 0)
        self.assertEqual(model.descriptors[63], 0x0FFFFFFF)

    def test_revision(self):
        self.assertEqual(REVISION, 0x52321200)
        self.assertEqual(REVISION >> 16, 0x5232)
        self.assertEqual((REVISION >> 12) & 0xF, 1)
        self.assertEqual((REVISION >> 8) & 0xF, 2)
        self.assertEqual(REVISION & 0xFF, 0)
        self.assertIn(REG_REVISION, READ_ONLY)
        model = Model()
        for address in READ_ONLY:
            self.assertEqual(model.write(address, 0xFFFFFFFF), 1)

    def test_write_while_group_open(self):
        model = start([((0,), 8)])
        model.row(encode_row([1]))
        model.row(encode_row([2]))
        self.assertEqual(model.write(REG_COLUMNS, 1), 1)
        self.assertEqual(model.write(REG_CONTROL, 1), 0)
        model.row(encode_row([3]), user=True)
        with self.assertRaises(UnsettledCase):
            model.write(REG_COLUMNS, 1)
        model.wait_idle()
        self.assertEqual(model.write(REG_COLUMNS, 1), 0)

    def test_open_group_at_end(self):
        model = start([((0,), 8)])
        model.row(encode_row([1]))
        with self.assertRaises(UnsettledCase):
            model.finish()


# =============================================================================
# Walk against the nested values
# =============================================================================

def field(node, index):
    if node is None or index >= len(node):
        return None
    value = node[index]
    return None if value is None or isinstance(value, Null) else value


def members(value):
    if value is None:
        return None
    return value.items if isinstance(value, Obj) else value


def value_items(row, walk_pass):
    """Walk items computed from the nested values, without the encoding."""
    items = []

    def visit(level, node):
        if level < walk_pass.depth - 1:
            step = walk_pass.step(level)
            if step != ARRAY:
                children = [field(node, step)]
            else:
                children = [field(node, index) for index in range(len(node or []))]
            for child in children:
                child = members(child)
                items.append(("valid", level, int(child is not None), 0))
                if walk_pass.is_list(level):
                    items.append(("count", level, len(child or []), 0))
                visit(level + 1, child)
            return

        first = walk_pass.leaves[0]
        if first.step != ARRAY:
            chosen = [(number, leaf.step, leaf.width) for number, leaf in enumerate(walk_pass.leaves)]
        else:
            chosen = [(0, index, first.width) for index in range(len(node or []))]
        for number, index, width in chosen:
            value = field(node, index)
            mask = (1 << (8 * WIDTH_BYTES[width])) - 1
            items.append(("value", number, int(value is not None),
                          0 if value is None else value & mask, 0))

    visit(0, row)
    items.append(("end",))
    return items


class NestedValues(unittest.TestCase):

    def check(self, rng, root, leaves, shape, rows):
        passes = form_passes(schema(leaves))
        for _ in range(rows):
            row, words = gen_cases.random_items(rng, root, shape)
            for walk_pass in passes:
                walk = Walk(words, walk_pass).run()
                self.assertEqual(walk.errors, 0)
                self.assertEqual(walk.items, value_items(row, walk_pass))

    def test_random_schemas(self):
        for seed in range(40):
            rng = gen_cases.random.Random(seed)
            root, leaves = gen_cases.random_schema(rng, 6, True, seed % 2 == 0)
            self.check(rng, root, leaves, gen_cases.Shape(null=0.15), 20)

    def test_root_list(self):
        rng = gen_cases.random.Random(99)
        root = gen_cases.ListType(gen_cases.StructType(
            [gen_cases.LeafType(4), gen_cases.ListType(gen_cases.LeafType(2)), None]))
        leaves = [((ARRAY, 0), 4), ((ARRAY, 1, ARRAY), 2)]
        self.check(rng, root, leaves, gen_cases.Shape(null=0.2, length=6), 50)


# =============================================================================
# Shared objects and case goals
# =============================================================================

class SharedObjects(unittest.TestCase):

    def test_one_copy(self):
        shared = Obj([7, 8])
        words = encode_row([shared, 5, shared])
        self.assertEqual(len(words), 5 + 4)
        self.assertEqual(words[2], words[4])
        self.assertEqual(words[2], 8 * 5 | 8 * 4 << 32)

    def test_fanout_walk(self):
        rng = gen_cases.random.Random(5)
        items = gen_cases.fanout_items(rng, 3, 6, 2, 4, 1)
        words = encode_row(items)
        walk_pass = form_passes(schema([((0, ARRAY, ARRAY, ARRAY), 2)]))[0]
        walk = Walk(words, walk_pass).run()
        self.assertEqual(walk.errors, 0)
        self.assertEqual(walk.items, value_items(items, walk_pass))
        self.assertEqual(sum(1 for item in walk.items if item[0] == "value"), 5 * 2 * 4)


class CaseGoals(unittest.TestCase):

    def tally(self, leaves, rows, group=64):
        model = start(leaves, group)
        tally = gen_cases.Tally()
        model.walk_hook = tally
        for index, words in enumerate(rows):
            model.row(words, user=index == len(rows) - 1)
        model.finish()
        tally.note_rows(model)
        return tally

    def test_late_rows_per_lane(self):
        good = encode_row(list(range(6)))
        early = [len(good) + 2] + good[1:]
        late = [len(good) - 2] + good[1:]
        first = [len(good) - 6] + good[1:]
        tally = self.tally([((0,), 8)], [early, good, late, good, first, early, late, late])
        self.assertEqual(tally.late_rows, [1, 1, 2, 1])
        self.assertEqual(tally.fewest_late, 1)

    def test_full_leaf_validity(self):
        shared = Obj(list(range(100)))
        leaves = [((ARRAY, ARRAY), 1)]
        self.assertEqual(self.tally(leaves, [encode_row([shared] * 11)]).full_leaf_validity, {2})
        self.assertEqual(self.tally(leaves, [encode_row([shared] * 10)] * 3, group=1).full_leaf_validity,
                         set())

    def test_empty_wide_passes(self):
        leaves = [((0, ARRAY, field), 8) for field in range(5)]
        rows = [encode_row([[]]), encode_row([[]]), encode_row([[list(range(5))]])]
        self.assertEqual(self.tally(leaves, rows, group=1).empty_wide_passes, 2)
        self.assertEqual(self.tally(leaves[:4], rows, group=1).empty_wide_passes, 0)


# =============================================================================
# Committed case files
# =============================================================================

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def hex_lines(path, digits):
    with open(path) as handle:
        lines = handle.read().split()
    for line in lines:
        if len(line) != digits:
            raise AssertionError("%s: line of %d digits" % (path, len(line)))
    return [int(line, 16) for line in lines]


class CaseFiles(unittest.TestCase):

    def test_every_case(self):
        names = [name for name, _, _ in gen_cases.CASES]
        self.assertEqual(sorted(entry for entry in os.listdir(CASES_DIR)
                                if os.path.isfile(os.path.join(CASES_DIR, entry, "stim.hex"))),
                         sorted(names))
        for name in names:
            with self.subTest(case=name):
                self.check_case(os.path.join(CASES_DIR, name), name)

    def check_case(self, folder, name):
        stimulus = hex_lines(os.path.join(folder, "stim.hex"), 76)
        expect = hex_lines(os.path.join(folder, "expect.hex"), 80)
        totals = dict(zip(("ROWS", "DISCARDS", "ERRORS", "BLOCKS", "READS"),
                          hex_lines(os.path.join(folder, "counts.hex"), 8)))
        self.assertEqual(len(totals), 5)

        # Stimulus records
        self.assertEqual(stimulus[-1], 0)
        kinds = [record >> 300 for record in stimulus[:-1]]
        self.assertTrue(set(kinds) <= {1, 2, 3})
        self.assertEqual(kinds[-1], 3)
        rows = sum(1 for record in stimulus[:-1] if record >> 300 == 1 and record >> 288 & 1)
        self.assertEqual(rows, totals["ROWS"])

        # Expected beats and their blocks
        self.assertEqual(expect[-1], 0)
        streams = {}
        blocks = 0
        previous = None
        for line in expect[:-1]:
            self.assertEqual(line >> 316, 1)
            column = line >> 304 & 0x3F
            user = line >> 296 & 0xFF
            last = line >> 288 & 1
            keep = line >> 256 & 0xFFFFFFFF
            self.assertEqual(user >> 6, 0)
            self.assertIn(keep, (0, 0xFF, 0xFFFF, 0xFFFFFF, 0xFFFFFFFF))
            if previous is not None:
                self.assertEqual(previous[:2], (column, user))
                self.assertEqual(previous[2], 0xFFFFFFFF)
            previous = None if last else (column, user, keep)
            if last:
                blocks += 1
                streams[(column, user & 0xF)] = user >> 4 & 1
        self.assertIsNone(previous)
        self.assertEqual(blocks, totals["BLOCKS"])
        self.assertTrue(all(streams.values()))
        if name == "workload":
            self.assertEqual(totals["READS"], 8 * totals["ROWS"])


if __name__ == "__main__":
    unittest.main()
