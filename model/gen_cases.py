#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the r2c test cases from the model
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from r2c_model import ARRAY, BANK_WORDS, BLOCK_WORDS, LANES, MASK64, RECORD_BEAT
from r2c_model import REG_CONTROL, REG_COLUMNS, REG_DESC, REG_GROUP, Model
from r2c_rows import Null, Obj, configure, encode_row

WIDTHS = (8, 4, 2, 1)


# =============================================================================
# Row types for random rows
# =============================================================================

class LeafType:

    def __init__(self, width):
        self.width = width


class StructType:
    """Fields in index order. None is a field that the schema leaves out."""

    def __init__(self, fields):
        self.fields = fields


class ListType:

    def __init__(self, element):
        self.element = element


def leaf_paths(node, prefix=()):
    if isinstance(node, LeafType):
        yield prefix, node.width
    elif isinstance(node, StructType):
        for index, field in enumerate(node.fields):
            if field is not None:
                yield from leaf_paths(field, prefix + (index,))
    else:
        yield from leaf_paths(node.element, prefix + (ARRAY,))


def random_type(rng, steps):
    """A field type whose leaves lie at most steps steps below it."""
    if steps == 1 or rng.random() < 0.4:
        return LeafType(rng.choice(WIDTHS))
    if rng.random() < 0.5:
        return ListType(random_type(rng, steps - 1))
    return StructType(random_fields(rng, steps - 1, rng.randint(1, 4)))


def random_fields(rng, steps, count):
    fields = []
    for _ in range(count):
        if rng.random() < 0.15:
            fields.append(None)
        fields.append(random_type(rng, steps))
    return fields


# =============================================================================
# Random values
# =============================================================================

class Shape:
    """Probabilities and sizes used to fill a row type with values."""

    def __init__(self, null=0.1, empty=0.15, long=0.04, fault=0.0, length=4,
                 truncate=0.04, extra=0.15):
        self.null = null
        self.empty = empty
        self.long = long
        self.fault = fault
        self.length = length
        self.truncate = truncate
        self.extra = extra


def fault_adjust(kind):
    if kind == "offset_misaligned":
        return lambda offset, size: (offset + 4, size)
    if kind == "length_misaligned":
        return lambda offset, size: (offset, size + 4)
    if kind == "offset_header":
        return lambda offset, size: (0, size)
    if kind == "length_zero":
        return lambda offset, size: (offset, 0)
    if kind == "length_beyond":
        return lambda offset, size: (offset, size + 8 * BANK_WORDS)
    if kind == "offset_wraps":
        return lambda offset, size: (0xFFFFFFF8, 16)
    raise ValueError(kind)


FAULTS = ("offset_misaligned", "length_misaligned", "offset_header", "length_zero",
          "length_beyond", "offset_wraps", "count_beyond")


def wrap(rng, items, shape):
    obj = Obj(items, span=rng.random() < 0.3, slack=rng.choice((0, 0, 0, 1, 2)))
    if rng.random() < shape.fault:
        kind = rng.choice(FAULTS)
        if kind == "count_beyond":
            obj.span = False
            obj.slack = 0
            obj.count = len(items) + 1
        else:
            obj.adjust = fault_adjust(kind)
    return obj


def filler(rng):
    if rng.random() < 0.8:
        return rng.getrandbits(64)
    return Obj([rng.getrandbits(64) for _ in range(rng.randint(0, 3))])


def field_value(rng, node, shape):
    if node is None:
        return filler(rng)
    if rng.random() < shape.null:
        return None if rng.random() < 0.5 else Null(rng.getrandbits(64))
    return make_value(rng, node, shape)


def make_value(rng, node, shape):
    if isinstance(node, LeafType):
        return rng.getrandbits(64)

    if isinstance(node, StructType):
        items = [field_value(rng, field, shape) for field in node.fields]
        if rng.random() < shape.truncate:
            items = items[:rng.randrange(len(items))]
        elif rng.random() < shape.extra:
            items += [filler(rng) for _ in range(rng.randint(1, 3))]
        return wrap(rng, items, shape)

    draw = rng.random()
    if draw < shape.empty:
        count = 0
    elif isinstance(node.element, LeafType) and draw < shape.empty + shape.long:
        count = rng.randint(65, 80)
    else:
        count = rng.randint(1, shape.length)
    items = [field_value(rng, node.element, shape) for _ in range(count)]
    return wrap(rng, items, shape)


def random_items(rng, root, shape, limit=BANK_WORDS):
    """Draw the fields of one row of the root type and encode them.

    Draws repeat until the row fits the limit. Returns (items, words).
    """
    for _ in range(200):
        if isinstance(root, StructType):
            items = [field_value(rng, field, shape) for field in root.fields]
            if rng.random() < shape.extra:
                items += [filler(rng) for _ in range(rng.randint(1, 4))]
        else:
            items = make_value(rng, root, shape).items
        words = encode_row(items, tail=rng.choice((0, 0, 0, 0, 1, 3)))
        if len(words) <= limit:
            return items, words
    raise RuntimeError("no row of the type fits %d words" % limit)


def random_row(rng, root, shape, limit=BANK_WORDS):
    return random_items(rng, root, shape, limit)[1]


# =============================================================================
# Stimulus helpers
# =============================================================================

def start(model, leaves, group):
    configure(model, leaves, group)
    model.write(REG_CONTROL, 1)
    return model


def expect_write(model, address, data, error):
    if model.write(address, data) != error:
        raise RuntimeError("write of 0x%x to 0x%03x ends otherwise than planned" % (data, address))


def send(model, rng, words, user=False, stray=False):
    """Offer a row with random data in the unused words of its last beat."""
    model.row(words, user=user, pad=rng.getrandbits(64), stray_user=stray)


def reference_row(rng):
    return encode_row([rng.getrandbits(64) for _ in range(14)])


def reference_leaves():
    return [((field,), 8) for field in range(6)]


def check_leaves(leaves):
    if not 1 <= len(leaves) <= 64:
        raise ValueError("schema of %d leaves" % len(leaves))
    return leaves


# =============================================================================
# Cases
# =============================================================================

def case_workload(model):
    rng = random.Random(7001)
    start(model, reference_leaves(), 64)
    for _ in range(16 * 64):
        model.row(reference_row(rng))
    model.wait_idle()
    return model


def case_batch16(model):
    rng = random.Random(7002)
    start(model, reference_leaves(), 64)
    for index in range(256):
        model.row(reference_row(rng), user=index % 16 == 15)
    model.wait_idle()
    return model


def random_schema(rng, top, depth4, eight):
    """Draw a row type until its schema has a depth-4 leaf and fits 64."""
    while True:
        fields = random_fields(rng, 4, top)
        if eight:
            fields = [LeafType(rng.choice(WIDTHS)) for _ in range(rng.randint(9, 11))] + fields
        root = StructType(fields)
        leaves = list(leaf_paths(root))
        depths = {len(path) for path, _ in leaves}
        if 8 <= len(leaves) <= 64 and (not depth4 or 4 in depths):
            return root, leaves


def case_random(model):
    rng = random.Random(7003)
    model.write(REG_CONTROL, 1)

    segments = [
        dict(top=6, depth4=True, eight=False, group=13, rows=90),
        dict(top=5, depth4=True, eight=True, group=64, rows=90),
        dict(top=8, depth4=False, eight=True, group=5, rows=60),
    ]
    for segment in segments:
        root, leaves = random_schema(rng, segment["top"], segment["depth4"], segment["eight"])
        configure(model, check_leaves(leaves), segment["group"])
        shape = Shape(null=0.12, fault=0.02)
        for index in range(segment["rows"]):
            last = index == segment["rows"] - 1
            user = last or rng.random() < 0.03
            send(model, rng, random_row(rng, root, shape), user, stray=rng.random() < 0.05)
        model.wait_idle()

    # Small rows with many lists per group, so offsets fill several blocks
    root = StructType([LeafType(8), ListType(LeafType(1)),
                       ListType(ListType(LeafType(2))), StructType([LeafType(4)])])
    configure(model, check_leaves(list(leaf_paths(root))), 64)
    shape = Shape(null=0.1, long=0.0, length=3, truncate=0.0, extra=0.0)
    for index in range(100):
        send(model, rng, random_row(rng, root, shape), user=index == 99)
    model.wait_idle()

    # Root as a list of structs
    element = StructType([LeafType(4), ListType(LeafType(2)), LeafType(8)])
    root = ListType(element)
    leaves = [((ARRAY, 0), 4), ((ARRAY, 2), 8), ((ARRAY, 1, ARRAY), 2)]
    configure(model, leaves, 9)
    shape = Shape(null=0.15, fault=0.02, length=5)
    for index in range(40):
        send(model, rng, random_row(rng, root, shape), user=index == 39)
    model.wait_idle()
    return model


def case_wide(model):
    rng = random.Random(7004)
    fields = [LeafType(WIDTHS[index % 4]) for index in range(56)]
    fields.append(ListType(LeafType(8)))
    fields.append(StructType([LeafType(rng.choice(WIDTHS)) for _ in range(7)]))
    root = StructType(fields)
    leaves = list(leaf_paths(root))
    if len(leaves) != 64:
        raise RuntimeError("wide schema of %d leaves" % len(leaves))

    start(model, leaves, 64)
    shape = Shape(null=0.05, empty=0.1, long=0.1, length=40, truncate=0.0, extra=0.0)
    widened = 0
    for index in range(120):
        items, words = random_items(rng, root, shape)

        # Every third row gets more than 64 fields in the row and in the
        # struct, so that their slots follow two bitmap words.
        if index % 3 == 0 and isinstance(items[57], Obj):
            items[57].items += [rng.getrandbits(64) for _ in range(rng.randint(58, 63))]
            items += [rng.getrandbits(64) for _ in range(rng.randint(7, 12))]
            widened_words = encode_row(items)
            if len(widened_words) <= BANK_WORDS:
                words = widened_words
                widened += 1
        send(model, rng, words, user=index == 119)
    if widened < 20:
        raise RuntimeError("only %d wide rows" % widened)
    model.wait_idle()
    return model


def case_deep(model):
    rng = random.Random(7005)
    root = StructType([
        LeafType(8),
        ListType(ListType(ListType(LeafType(8)))),
        ListType(StructType([LeafType(4), LeafType(2), ListType(LeafType(8))])),
        StructType([StructType([None, ListType(LeafType(8))]),
                    StructType([StructType([LeafType(8), LeafType(1)])])]),
        ListType(ListType(StructType([LeafType(2), LeafType(8)]))),
    ])
    leaves = check_leaves(list(leaf_paths(root)))

    start(model, leaves, 64)
    shape = Shape(null=0.1, empty=0.15, long=0.06, fault=0.02, length=3)
    for index in range(150):
        send(model, rng, random_row(rng, root, shape), user=index == 149 or index % 50 == 24)
    model.wait_idle()
    return model


def fanout_items(rng, fields, outer, middle, inner, nulls):
    """Fields of a row whose slots share objects, so that its walk meets
    far more leaf instances than the row has words.

    Every top-level field is the same list of outer elements, every outer
    element the same list of middle lists, and every middle element the
    same list of inner leaves. Some outer elements and inner leaves are
    null.
    """
    leaves = [rng.getrandbits(64) for _ in range(inner)]
    for index in rng.sample(range(inner), nulls):
        leaves[index] = None
    inner_list = Obj(leaves)
    middle_list = Obj([inner_list] * middle)
    elements = [middle_list] * outer
    for index in rng.sample(range(outer), nulls):
        elements[index] = Null(rng.getrandbits(64))
    return [Obj(elements)] * fields


def case_fanout(model):
    rng = random.Random(7009)

    # A depth-2 pass under the root list and a depth-4 pass through field
    # 0, each with over 2048 leaf instances in every group
    leaves = [((ARRAY, ARRAY), 1), ((0, ARRAY, ARRAY, ARRAY), 2)]
    start(model, leaves, 3)
    for index in range(9):
        items = fanout_items(rng, rng.randint(17, 20), rng.randint(40, 44), 2, rng.randint(9, 10),
                             rng.randint(0, 2))
        send(model, rng, encode_row(items), user=index == 8)
    model.wait_idle()
    return model


def case_closing(model):
    rng = random.Random(7010)
    root = StructType([ListType(StructType([LeafType(WIDTHS[index % 4]) for index in range(8)])),
                       ListType(StructType([LeafType(8)] * 6)),
                       ListType(StructType([LeafType(2)] * 5)),
                       LeafType(4)]
                      + [LeafType(WIDTHS[index % 4]) for index in range(7)])
    leaves = check_leaves(list(leaf_paths(root)))

    # Mostly empty lists in small groups, so that a pass closes many empty
    # streams at once and the closed blocks queue up
    start(model, leaves, 2)
    shape = Shape(null=0.1, empty=0.75, long=0.0, length=2, truncate=0.0, extra=0.0)
    for index in range(120):
        send(model, rng, random_row(rng, root, shape), user=index == 119 or rng.random() < 0.1)
    model.wait_idle()
    return model


def case_fits(model):
    rng = random.Random(7006)
    leaves = [((0,), 8), ((1,), 8), ((2,), 8), ((3,), 8), ((4, ARRAY), 4)]

    def sized_row(length):
        """A row of exactly length words, 18 or more."""
        room = length - 18
        count = min(room, rng.randint(0, 90))
        while 1 + (count + 63) // 64 + count > room + 1:
            count -= 1
        values = [rng.getrandbits(64) for _ in range(14)]
        values[4] = [rng.getrandbits(64) for _ in range(count)]
        words = encode_row(values)
        return encode_row(values, tail=length - len(words))

    start(model, leaves, 64)

    # Two rows of 100 per lane, then a third does not fit
    for index in range(12):
        model.row(sized_row(100), user=index == 11)

    # Two rows of 128 fill a bank exactly
    for index in range(9):
        model.row(sized_row(128), user=index == 8)

    # Full banks of 256 words, one behind a short row
    model.row(sized_row(20))
    model.row(sized_row(BANK_WORDS))
    for index in range(5):
        model.row(sized_row(BANK_WORDS), user=index == 4)

    # Last free word taken by a discarded row and by a header-only row
    for index in range(4):
        model.row(sized_row(255))
    model.row([0] * 6)
    model.row(encode_row([]))
    model.row(sized_row(40))
    model.row(sized_row(30), user=True)

    # Random lengths with G of 10
    model.wait_idle()
    expect_write(model, REG_GROUP, 10, 0)
    for index in range(120):
        length = rng.choice((rng.randint(18, 60), rng.randint(60, 200), rng.randint(200, 256)))
        model.row(sized_row(length), user=index == 119 or rng.random() < 0.03)

    # Random lengths with G of 64
    model.wait_idle()
    expect_write(model, REG_GROUP, 64, 0)
    for index in range(80):
        model.row(sized_row(rng.randint(18, 140)), user=index == 79)
    model.wait_idle()
    return model


def malformed_rows(rng):
    """Named faulty rows for the malformed case, and the good row maker."""

    def good(**override):
        items = [rng.getrandbits(64), rng.getrandbits(64),
                 Obj([rng.getrandbits(64), rng.getrandbits(64)], **override),
                 [rng.getrandbits(64) for _ in range(rng.randint(0, 5))],
                 [[rng.getrandbits(64)] for _ in range(rng.randint(0, 3))]]
        return items

    def struct_fault(make_adjust=None, **override):
        items = good(**override)
        if make_adjust is not None:
            items[2].adjust = make_adjust(len(encode_row(items)))
        return encode_row(items)

    def padded(length):
        items = good()
        return encode_row(items, tail=length - len(encode_row(items)))

    def header(length=None, count=None):
        words = encode_row(good())
        length = words[0] & 0xFFFF if length is None else length(words[0] & 0xFFFF)
        count = words[0] >> 32 if count is None else count(words[0] & 0xFFFF)
        return [(length & 0xFFFF) | count << 32] + words[1:]

    rows = [
        ("256-word row", padded(BANK_WORDS)),
        ("257-word row", padded(BANK_WORDS + 1)),
        ("L of 0", header(length=lambda length: 0)),
        ("L of 0, one word", header(length=lambda length: 0)[:1]),
        ("L of 300, short packet", header(length=lambda length: 300)),
        ("L short of the packet", header(length=lambda length: length - 3)),
        ("L past the packet", header(length=lambda length: length + 5)),
        ("L one past the packet", header(length=lambda length: length + 1)),
        ("root N one past L", header(count=lambda length: length - 1)),
        ("root N filling L", header(count=lambda length: length - 2)),
        ("root N with L of 1", [1 | 1 << 32]),
        ("header only", encode_row([])),
        ("fields beyond N", encode_row(good()[:2])),
        ("struct count below the field", struct_fault(count=1)),
        ("count beyond the length", struct_fault(count=3)),
        ("count of 2^32-1", struct_fault(count=0xFFFFFFFF)),
        ("offset at the row end",
         struct_fault(lambda length: lambda offset, size: (8 * length, 8))),
        ("offset far beyond the row",
         struct_fault(lambda length: lambda offset, size: (0x7FFFFFF8, 8))),
        ("length beyond the row",
         struct_fault(lambda length: lambda offset, size: (offset, 8 * length - offset + 8))),
        ("length to the row end",
         struct_fault(lambda length: lambda offset, size: (offset, 8 * length - offset))),
        ("offset and length wrap 32 bits",
         struct_fault(lambda length: fault_adjust("offset_wraps"))),
        ("offset misaligned", struct_fault(lambda length: fault_adjust("offset_misaligned"))),
        ("offset of 4", struct_fault(lambda length: lambda offset, size: (4, size))),
        ("offset on the header", struct_fault(lambda length: fault_adjust("offset_header"))),
        ("length misaligned",
         struct_fault(lambda length: lambda offset, size: (offset, size + 2))),
        ("length of 0", struct_fault(lambda length: fault_adjust("length_zero"))),
        ("list element misaligned",
         encode_row(good()[:4] + [[Obj([1], adjust=fault_adjust("offset_misaligned")), [2]]])),
        ("list element count beyond",
         encode_row(good()[:4] + [[[3], Obj([4], count=2)]])),
    ]
    return rows, good


def case_malformed(model):
    rng = random.Random(7007)
    leaves = [((0,), 8), ((1,), 4), ((2, 0), 8), ((2, 1), 2), ((3, ARRAY), 1), ((4, ARRAY, 0), 8)]
    start(model, leaves, 16)
    rows, good = malformed_rows(rng)

    # Each fault between good rows, three times on shifted lanes
    for repeat in range(3):
        for _ in range(repeat + 1):
            send(model, rng, encode_row(good()))
        for _, words in rows:
            send(model, rng, words)
            send(model, rng, encode_row(good()))
        send(model, rng, encode_row(good()), user=True)
        model.wait_idle()

    # Length mismatches that show after the first beat, on every lane and at
    # many word addresses of its bank
    for index in range(40):
        words = encode_row(good(), tail=rng.randint(0, 6))
        if index % 5 != 4:
            length = len(words) + rng.choice((-3, -2, -1, 1, 2, 5, 7))
            words[0] = (words[0] & ~0xFFFF) | length
        send(model, rng, words, user=index == 39)
    model.wait_idle()

    # Discarded row that ends a batch
    send(model, rng, encode_row(good()))
    send(model, rng, [0] * 9, user=True)
    model.wait_idle()
    return model


def case_schema_change(model):
    rng = random.Random(7008)
    root = StructType([LeafType(8)] * 12
                      + [StructType([LeafType(8)] * 4),
                         ListType(LeafType(4)),
                         ListType(StructType([LeafType(8), LeafType(1)]))])
    first = [((field,), 8) for field in range(6)] + [((13, ARRAY), 4)]
    second = [((12, 0), 2), ((12, 1), 4), ((12, 3), 8), ((14, ARRAY, 1), 1), ((7,), 8)]
    shape = Shape(null=0.08, long=0.02, truncate=0.0, extra=0.0, length=6)

    start(model, first, 12)

    # Writes while a group is open must fail and change nothing
    for index in range(70):
        send(model, rng, random_row(rng, root, shape), user=index == 69)
        if index == 40:
            expect_write(model, REG_GROUP, 8, 1)
            expect_write(model, REG_COLUMNS, 2, 1)
            expect_write(model, REG_DESC, 0x3F, 1)
            expect_write(model, REG_CONTROL, 0, 0)
            expect_write(model, REG_CONTROL, 1, 0)
    model.wait_idle()

    # Illegal writes while idle
    for address, data in ((REG_GROUP, 0), (REG_GROUP, 65), (REG_COLUMNS, 65),
                          (0x00C, 0), (0x010, 0), (0x020, 0), (0x024, 0), (0x300, 0), (0xFFC, 0)):
        expect_write(model, address, data, 1)

    configure(model, second, 7)
    for index in range(70):
        send(model, rng, random_row(rng, root, shape), user=index == 69)
    model.wait_idle()

    # Back to the first schema with fewer columns
    configure(model, first[:3], 64)
    for index in range(20):
        send(model, rng, random_row(rng, root, shape), user=index == 19)
    model.wait_idle()
    return model


GOALS = {
    "random": dict(null_levels={0, 1, 2, 3}, error_levels={0, 1, 2}, empty_lists=1,
                   long_lists=1, widest=8),
    "deep": dict(null_levels={0, 1, 2, 3}, error_levels={1, 2}, empty_lists=1, long_lists=1),
    "wide": dict(null_levels={0, 1}, long_lists=1, widest=8),
    "malformed": dict(error_levels={0, 1}, fewest_late=8),
    "closing": dict(widest=8, empty_wide_passes=40),
    "fanout": dict(full_leaf_validity={2, 4}),
}

CASES = [
    ("workload", case_workload,
     "reference workload (*r2c interface*, section 7)"),
    ("random", case_random,
     "random schemas to depth 4, nulls at every level, long arrays, faults"),
    ("wide", case_wide,
     "64 leaves in nine passes"),
    ("deep", case_deep,
     "depth-4 paths through lists and structs, long inner arrays"),
    ("malformed", case_malformed,
     "discarded rows, every failing check, late length mismatches on every lane"),
    ("batch16", case_batch16,
     "reference rows with row_tuser on every 16th row"),
    ("schema_change", case_schema_change,
     "refused writes, then a new schema, COLUMNS and G while idle"),
    ("fits", case_fits,
     "row lengths that end groups before a row that does not fit"),
    ("closing", case_closing,
     "passes of five to eight leaves over mostly empty lists, in groups of two"),
    ("fanout", case_fanout,
     "slots that share objects, over 1024 leaf instances per group"),
]


# =============================================================================
# Coverage tally
# =============================================================================

class Tally:
    """Features that the walks of a case meet, held against GOALS."""

    def __init__(self):
        self.null_levels = set()
        self.error_levels = set()
        self.empty_lists = 0
        self.long_lists = 0
        self.widest = 0
        self.late_rows = [0] * LANES
        self.leaf_entries = {}

    def __call__(self, walk_pass, walk):
        self.widest = max(self.widest, len(walk_pass.leaves))
        entries = self.leaf_entries.setdefault(walk_pass, [0] * len(walk_pass.leaves))
        for item in walk.items:
            if item[0] == "valid":
                if not item[2]:
                    self.null_levels.add(item[1])
                if item[3]:
                    self.error_levels.add(item[1])
            elif item[0] == "value":
                entries[item[1]] += 1
                if not item[2]:
                    self.null_levels.add(walk_pass.depth - 1)
                if item[4]:
                    self.error_levels.add(walk_pass.depth - 1)
            elif item[0] == "count" and item[3] == 0:
                if item[2] == 0:
                    self.empty_lists += 1
                if item[2] > 64:
                    self.long_lists += 1

    # Each group walks its own pass objects, so the entries are per group
    @property
    def full_leaf_validity(self):
        """Depths of passes with a leaf validity stream over one block in a group."""
        return {walk_pass.depth for walk_pass, entries in self.leaf_entries.items()
                if max(entries) > BLOCK_WORDS * 64}

    @property
    def empty_wide_passes(self):
        """Groups in which a pass of five or more leaves has no leaf entry."""
        return sum(1 for entries in self.leaf_entries.values() if len(entries) >= 5 and not any(entries))

    @property
    def fewest_late(self):
        """Rows of the lane with the fewest length mismatches seen after the first beat."""
        return min(self.late_rows)

    def note_rows(self, model):
        """Counts per lane the rows whose length mismatch shows after the first beat."""
        words = []
        rows = 0
        for record in model.records:
            if record >> 300 != RECORD_BEAT:
                continue
            keep = record >> 256 & 0xFFFFFFFF
            words += [record >> (64 * position) & MASK64 for position in range(4)
                      if keep >> (8 * position) & 1]
            if record >> 288 & 1:
                length = words[0] & 0xFFFF
                if 5 <= length <= BANK_WORDS and len(words) >= 5 and len(words) != length:
                    self.late_rows[rows % LANES] += 1
                rows += 1
                words = []


def check_goals(name, tally):
    for feature, goal in GOALS.get(name, {}).items():
        value = getattr(tally, feature)
        met = goal <= value if isinstance(goal, set) else value >= goal
        if not met:
            raise RuntimeError("case %s misses %s: %s against %s" % (name, feature, value, goal))


# =============================================================================
# Files
# =============================================================================

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def describe(name, model, tally):
    expect = model.expect_lines()
    return {
        "name": name,
        "rows": model.counters["ROWS"],
        "beats": model.beat_count(),
        "groups": len(model.group_rows),
        "blocks": model.counters["BLOCKS"],
        "column_beats": len(expect) - 1,
        "errors": model.counters["ERRORS"],
        "reads": model.counters["READS"],
        "ends": model.group_ends,
        "tally": tally,
    }


README_HEAD = """\
.. ===========================================================================
.. README.rst : r2c test cases
.. ===========================================================================

==============
r2c test cases
==============

Each folder holds one test case of the converter as three files that the
testbench reads with ``$readmemh``: ``stim.hex`` (register writes, row beats and
idle waits), ``expect.hex`` (the expected column beats) and ``counts.hex`` (the
expected final ``ROWS``, ``DISCARDS``, ``ERRORS``, ``BLOCKS`` and ``READS``). The
record layouts are given in the *r2c block specification*, section 9. The case
folders and this file are generated by model/gen_cases.py from the reference
model with fixed seeds, and must not be edited by hand. The other files here
are the hand-written bad inputs of the flow's own checks.

Every case starts from a core reset, with the registers at their reset values
and the row count at 0, because the lane of each row (row i goes to lane
i mod 4) decides where groups end on bank fit. A case writes every descriptor
that it uses.

1 Regeneration
==============

The cases are rewritten with ``make cases``, which runs ``python3
model/gen_cases.py tests/cases``. ``make cases-built`` writes them again into
build/model/cases, and the sign-off run holds the committed files equal to
those (its rebuilt check). The
generator refuses stimulus whose outcome would depend on timing, such as a
register write after a closed group without an idle wait, or a group left open
at the end. It also fails when a case no longer meets its coverage goals (the
levels that hold nulls and failed checks, empty and long lists, the widest
pass, leaf validity streams of more than one block, wide passes with no leaf
entry, and length mismatches seen after the first beat on every lane).

2 Cases
=======

The table below gives the content of each case.

"""

SIZES_TEXT = """
3 Sizes
=======

The table below gives the size of each case as printed by ``python3
model/gen_cases.py``. Row beats are the type 1 records of ``stim.hex`` and
column beats the type 1 lines of ``expect.hex``. The group columns count the
groups that end after G rows, on ``row_tuser`` and before a row that does not
fit its lane's bank.

"""


def rst_table(table, left):
    """A simple reStructuredText table, left-aligned in the first left columns."""
    widths = [max(len(str(line[column])) for line in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, line in enumerate(table):
        cells = [str(cell).ljust(width) if column < left else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(line, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def readme(rows):
    content = [("Case", "Content")] + [(name, text) for name, _, text in CASES]
    sizes = [("Case", "Rows", "Row beats", "On G", "On tuser", "On fit", "Blocks",
              "Column beats", "ERRORS", "READS")]
    for row in rows:
        sizes.append((row["name"], row["rows"], row["beats"], row["ends"]["size"],
                      row["ends"]["user"], row["ends"]["fit"], row["blocks"],
                      row["column_beats"], row["errors"], row["reads"]))
    return README_HEAD + rst_table(content, 2) + SIZES_TEXT + rst_table(sizes, 1)


def main():
    parser = argparse.ArgumentParser(description="Write the r2c test cases.")
    parser.add_argument("folder", nargs="?", default="tests/cases")
    options = parser.parse_args()

    rows = []
    for name, build, _ in CASES:
        model = Model()
        tally = Tally()
        model.walk_hook = tally
        build(model)
        model.finish()
        tally.note_rows(model)
        check_goals(name, tally)

        folder = os.path.join(options.folder, name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "stim.hex"), model.stimulus_lines())
        write_lines(os.path.join(folder, "expect.hex"), model.expect_lines())
        write_lines(os.path.join(folder, "counts.hex"), model.count_lines())

        row = describe(name, model, tally)
        rows.append(row)
        print("%-14s rows %5d  beats %5d  groups %4d  blocks %5d  column beats %5d  "
              "ERRORS %4d  READS %6d  nulls %s  errors %s  empty %d  long %d  widest %d"
              % (name, row["rows"], row["beats"], row["groups"], row["blocks"],
                 row["column_beats"], row["errors"], row["reads"],
                 sorted(tally.null_levels), sorted(tally.error_levels),
                 tally.empty_lists, tally.long_lists, tally.widest))

    with open(os.path.join(options.folder, "README.rst"), "w") as handle:
        handle.write(readme(rows))


if __name__ == "__main__":
    main()
