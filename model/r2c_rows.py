# =============================================================================
# r2c_rows.py : row encoder and schema helpers for test cases
# =============================================================================

from r2c_model import ARRAY, MASK32, MASK64, REG_COLUMNS, REG_DESC, REG_GROUP
from r2c_model import Descriptor, ceil_div

WIDTH_CODES = {8: 0, 4: 1, 2: 2, 1: 3}


# =============================================================================
# Values
# =============================================================================
#
# A row or object is a Python list of fields or elements. A field is None
# (null), an int (a leaf slot, stored as 64 bits) or a nested list or Obj.
# Struct and array objects share one layout, so only the schema tells them
# apart.

class Obj:
    """An object with optional overrides of its count, offset or length.

    span makes the length cover the nested objects too, slack adds unused
    words, and adjust maps the (offset, length) pair of the slot. An Obj
    that appears in several slots of one row is stored once, and every
    such slot points to it.
    """

    def __init__(self, items, count=None, offset=None, length=None, slack=0, span=False,
                 adjust=None):
        self.items = list(items)
        self.count = count
        self.offset = offset
        self.length = length
        self.slack = slack
        self.span = span
        self.adjust = adjust


class Null:
    """A null field whose unused slot holds the given word."""

    def __init__(self, word):
        self.word = word


class Slot:
    """A field that is not null and whose slot holds the given raw word."""

    def __init__(self, word):
        self.word = word


class RowWriter:

    def __init__(self):
        self.words = []
        self.placed = {}

    def fields(self, base, items):
        count = len(items)
        bitmaps = ceil_div(count, 64)
        for index, item in enumerate(items):
            if item is None or isinstance(item, Null):
                self.words[base + 1 + index // 64] |= 1 << (index % 64)
            slot = base + 1 + bitmaps + index
            self.words[slot] = self.slot(item)

    def slot(self, item):
        if item is None:
            return 0
        if isinstance(item, (Null, Slot)):
            return item.word & MASK64
        if isinstance(item, int):
            return item & MASK64
        if not isinstance(item, Obj):
            item = Obj(item)
        if id(item) not in self.placed:
            self.placed[id(item)] = (item, self.place(item))
        return self.placed[id(item)][1]

    def place(self, item):
        base = len(self.words)
        own = 1 + ceil_div(len(item.items), 64) + len(item.items)
        self.words.extend([0] * (own + item.slack))
        self.words[base] = (len(item.items) if item.count is None else item.count) & MASK32
        self.fields(base, item.items)

        size = 8 * (len(self.words) - base if item.span else own + item.slack)
        offset = 8 * base if item.offset is None else item.offset
        size = size if item.length is None else item.length
        if item.adjust is not None:
            offset, size = item.adjust(offset, size)
        return (offset & MASK32) | (size & MASK32) << 32


def encode_row(items, count=None, length=None, tail=0):
    """Return the words of a row. count and length override the header."""
    writer = RowWriter()
    own = 1 + ceil_div(len(items), 64) + len(items)
    writer.words = [0] * own
    writer.fields(0, items)
    writer.words.extend([0] * tail)

    header_count = len(items) if count is None else count
    header_length = len(writer.words) if length is None else length
    writer.words[0] = (header_length & 0xFFFF) | (header_count & 0xFFFF) << 32
    return writer.words


# =============================================================================
# Schemas
# =============================================================================

def descriptor(path, width=8):
    """Descriptor word of a leaf path; ARRAY stands for the array step."""
    if (not 1 <= len(path) <= 4 or width not in WIDTH_CODES
            or not all(0 <= step <= ARRAY for step in path)):
        raise ValueError("bad leaf path or width")
    return Descriptor(path, WIDTH_CODES[width]).encode()


def schema(leaves):
    """Descriptor words of a list of (path, width) leaves."""
    return [descriptor(path, width) for path, width in leaves]


def configure(model, leaves, group=None):
    """Write the descriptors and COLUMNS, and GROUP when given."""
    errors = [model.write(REG_DESC + 4 * column, word)
              for column, word in enumerate(schema(leaves))]
    errors.append(model.write(REG_COLUMNS, len(leaves)))
    if group is not None:
        errors.append(model.write(REG_GROUP, group))
    if any(errors):
        raise ValueError("schema write refused")

