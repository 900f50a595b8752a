# =============================================================================
# r2c_model.py : reference model of the r2c converter
# =============================================================================

ARRAY         = 63
BANK_WORDS    = 256
BLOCK_WORDS   = 16
LANES         = 4
MAX_LEAVES    = 8
WIDTH_BYTES   = (8, 4, 2, 1)

KIND_VALUES   = 0
KIND_OFFSETS  = 1
KIND_VALIDITY = 2

MASK32        = (1 << 32) - 1
MASK64        = (1 << 64) - 1
DISCARDED_ROW = (1 << 63) | 1

COUNTERS      = ("ROWS", "DISCARDS", "ERRORS", "BLOCKS", "READS")

REG_CONTROL   = 0x000
REG_GROUP     = 0x004
REG_COLUMNS   = 0x008
REG_STATUS    = 0x00C
REG_REVISION  = 0x024
REG_DESC      = 0x100
READ_ONLY     = (0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024)

# Block identity 0x5232, full-layer revision 1.2, metal revision 0
REVISION      = 0x5232 << 16 | 1 << 12 | 2 << 8 | 0

RECORD_END    = 0
RECORD_BEAT   = 1
RECORD_WRITE  = 2
RECORD_IDLE   = 3


def ceil_div(value, divisor):
    return -(-value // divisor)


class UnsettledCase(Exception):
    """The stimulus depends on timing or on a point the documents leave open."""


# =============================================================================
# Descriptors and passes
# =============================================================================

class Descriptor:

    def __init__(self, steps, width):
        self.steps = tuple(steps)
        self.width = width

    @classmethod
    def decode(cls, word):
        depth = ((word >> 24) & 3) + 1
        steps = [(word >> (6 * level)) & 63 for level in range(depth)]
        return cls(steps, (word >> 26) & 3)

    def encode(self):
        word = (len(self.steps) - 1) << 24 | self.width << 26
        for level, step in enumerate(self.steps):
            word |= step << (6 * level)
        return word

    @property
    def depth(self):
        return len(self.steps)


class Leaf:

    def __init__(self, column, step, width):
        self.column = column
        self.step = step
        self.width = width


class Pass:

    def __init__(self, column, descriptor):
        self.depth = descriptor.depth
        self.shared = descriptor.steps[:-1]
        self.leaves = [Leaf(column, descriptor.steps[-1], descriptor.width)]

    @property
    def first_column(self):
        return self.leaves[0].column

    def accepts(self, descriptor):
        return (descriptor.depth == self.depth
                and descriptor.steps[:-1] == self.shared
                and descriptor.steps[-1] != ARRAY
                and self.leaves[0].step != ARRAY
                and len(self.leaves) < MAX_LEAVES)

    def add(self, column, descriptor):
        self.leaves.append(Leaf(column, descriptor.steps[-1], descriptor.width))

    def step(self, level):
        if level < self.depth - 1:
            return self.shared[level]
        return self.leaves[0].step

    def is_list(self, level):
        return self.step(level + 1) == ARRAY


def form_passes(words):
    passes = []
    for column, word in enumerate(words):
        descriptor = Descriptor.decode(word)
        if passes and passes[-1].accepts(descriptor):
            passes[-1].add(column, descriptor)
        else:
            passes.append(Pass(column, descriptor))
    return passes


# =============================================================================
# Walk of one row in one pass
# =============================================================================

class Node:
    """One object instance on the walk path, with its held bitmap word."""

    def __init__(self, base, count):
        self.base = base
        self.count = count
        self.bitmaps = ceil_div(count, 64)
        self.held_index = None
        self.held_word = 0


class Walk:

    def __init__(self, words, walk_pass):
        self.words = words
        self.walk_pass = walk_pass
        self.length = 1
        self.reads = 0
        self.errors = 0
        self.items = []

    def read(self, address):
        # Checks keep every read inside the stored row, so a read past it is a
        # model fault and not a wrapped bank access.
        assert 0 <= address < len(self.words), "read outside the row"
        self.reads += 1
        return self.words[address]

    def run(self):
        header = self.read(0)
        count = 0
        if header >> 63:
            present = 0
            row_error = 1
        else:
            self.length = header & 0xFFFF
            count = (header >> 32) & 0xFFFF
            present = int(1 + ceil_div(count, 64) + count <= self.length)
            row_error = 1 - present
            self.errors += row_error
        self.visit(0, Node(0, count), present, row_error)
        self.items.append(("end",))
        return self

    def visit(self, level, node, present, error):
        walk_pass = self.walk_pass
        if level < walk_pass.depth - 1:
            step = walk_pass.step(level)
            is_list = walk_pass.is_list(level)
            if step != ARRAY:
                child_present, child, child_error = self.child_object(node, present, step)
                self.node_items(level, is_list, child_present, child, child_error | error)
                self.visit(level + 1, child, child_present, 0)
            elif present:
                for index in range(node.count):
                    child_present, child, child_error = self.child_object(node, 1, index)
                    self.node_items(level, is_list, child_present, child, child_error)
                    self.visit(level + 1, child, child_present, 0)
            return

        leaves = walk_pass.leaves
        if leaves[0].step != ARRAY:
            for number, leaf in enumerate(leaves):
                leaf_present, value = self.leaf_value(node, present, leaf.step, leaf.width)
                self.items.append(("value", number, leaf_present, value, error))
        elif present:
            for index in range(node.count):
                leaf_present, value = self.leaf_value(node, 1, index, leaves[0].width)
                self.items.append(("value", 0, leaf_present, value, 0))

    def node_items(self, level, is_list, present, child, error):
        self.items.append(("valid", level, present, error))
        if is_list:
            self.items.append(("count", level, child.count if present else 0, error))

    def is_null(self, node, index):
        word_index = index // 64
        if node.held_index != word_index:
            node.held_word = self.read(node.base + 1 + word_index)
            node.held_index = word_index
        return (node.held_word >> (index % 64)) & 1

    def child_object(self, node, present, index):
        if not present or index >= node.count:
            return 0, None, 0
        if self.is_null(node, index):
            return 0, None, 0

        slot = self.read(node.base + 1 + node.bitmaps + index)
        offset = slot & MASK32
        size = slot >> 32
        if (offset % 8 or size % 8 or offset < 8 or size < 8
                or offset + size > 8 * self.length):
            self.errors += 1
            return 0, None, 1

        base = offset // 8
        count = self.read(base) & MASK32
        if 8 * (1 + ceil_div(count, 64) + count) > size:
            self.errors += 1
            return 0, None, 1
        return 1, Node(base, count), 0

    def leaf_value(self, node, present, index, width):
        if not present or index >= node.count or self.is_null(node, index):
            return 0, 0
        slot = self.read(node.base + 1 + node.bitmaps + index)
        return 1, slot & ((1 << (8 * WIDTH_BYTES[width])) - 1)


# =============================================================================
# Streams and blocks
# =============================================================================

class Block:

    def __init__(self, column, kind, level, last, error, words):
        self.column = column
        self.kind = kind
        self.level = level
        self.last = last
        self.error = error
        self.words = words

    @property
    def user(self):
        return self.kind | self.level << 2 | self.last << 4 | self.error << 5

    def beats(self):
        """Yield (data, keep, last) for each beat of the block."""
        if not self.words:
            yield 0, 0, 1
            return
        for start in range(0, len(self.words), 4):
            group = self.words[start:start + 4]
            data = 0
            for position, word in enumerate(group):
                data |= word << (64 * position)
            keep = (1 << (8 * len(group))) - 1
            yield data, keep, int(start + 4 >= len(self.words))


class Stream:

    def __init__(self, column, kind, level, bits):
        self.column = column
        self.kind = kind
        self.level = level
        self.bits = bits
        self.per_block = BLOCK_WORDS * 64 // bits
        self.entries = []

    def add(self, value, error, closed):
        # A full block is queued only when the next entry arrives, because
        # only then is it known not to be the last.
        count = len(self.entries)
        if count and count % self.per_block == 0:
            closed.append(self.block(count - self.per_block, count, 0))
        self.entries.append((value, error))

    def finish(self, closed):
        count = len(self.entries)
        start = (count - 1) // self.per_block * self.per_block if count else 0
        closed.append(self.block(start, count, 1))

    def block(self, start, stop, last):
        entries = self.entries[start:stop]
        words = [0] * ceil_div(len(entries) * self.bits, 64)
        mask = (1 << self.bits) - 1
        error = 0
        for index, (value, entry_error) in enumerate(entries):
            bit = index * self.bits
            words[bit // 64] |= (value & mask) << (bit % 64)
            error |= entry_error
        return Block(self.column, self.kind, self.level, last, error, words)


class PassBuild:
    """Column builder state for one pass over one group."""

    def __init__(self, walk_pass):
        self.walk_pass = walk_pass
        self.closed = []
        self.streams = []
        self.validity = {}
        self.offsets = {}
        self.totals = {}
        first = walk_pass.first_column
        leaf_level = walk_pass.depth - 1

        for level in range(leaf_level):
            self.validity[level] = self.stream(first, KIND_VALIDITY, level, 1)
            if walk_pass.is_list(level):
                self.offsets[level] = self.stream(first, KIND_OFFSETS, level, 32)
                self.totals[level] = 0

        self.values = []
        self.leaf_validity = []
        for leaf in walk_pass.leaves:
            bits = 8 * WIDTH_BYTES[leaf.width]
            self.values.append(self.stream(leaf.column, KIND_VALUES, leaf_level, bits))
            self.leaf_validity.append(self.stream(leaf.column, KIND_VALIDITY, leaf_level, 1))

    def stream(self, column, kind, level, bits):
        stream = Stream(column, kind, level, bits)
        self.streams.append(stream)
        return stream

    def take(self, item):
        kind = item[0]
        if kind == "valid":
            _, level, present, error = item
            self.validity[level].add(present, error, self.closed)
        elif kind == "count":
            _, level, count, error = item
            self.totals[level] = (self.totals[level] + count) & MASK32
            self.offsets[level].add(self.totals[level], error, self.closed)
        elif kind == "value":
            _, number, present, value, error = item
            self.values[number].add(value, error, self.closed)
            self.leaf_validity[number].add(present, error, self.closed)

    def finish(self):
        for stream in self.streams:
            stream.finish(self.closed)
        return self.closed


# =============================================================================
# Converter: registers, ingest, groups and counters
# =============================================================================

class Group:

    def __init__(self, size, passes):
        self.size = size
        self.passes = passes
        self.rows = []
        self.used = [0] * LANES


class Model:
    """Takes the stimulus in order and keeps the expected blocks and counters.

    With strict set, stimulus whose outcome depends on timing or on a point
    that the documents leave open raises UnsettledCase.
    """

    def __init__(self, strict=True):
        self.strict = strict
        self.enable = 0
        self.group_size = 64
        self.columns = 0
        self.descriptors = [None] * 64
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.records = []
        self.blocks = []
        self.group_rows = []
        self.group_ends = dict.fromkeys(("size", "user", "fit"), 0)
        self.walk_hook = None
        self.group = None
        self.row_index = 0
        self.row_words = []
        self.known_idle = True
        self.finished = False

    def unsettled(self, message):
        if self.strict:
            raise UnsettledCase(message)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    # -------------------------------------------------------------------------
    # Register writes
    # -------------------------------------------------------------------------

    def idle(self):
        if self.row_words:
            self.unsettled("register write inside a row")
            return False
        if self.known_idle:
            return True
        if self.group is not None and len(self.group.rows) >= 2:
            return False
        self.unsettled("register write while the idle state depends on timing")
        return False

    def write(self, address, data):
        """Apply a register write and return 1 when it must end in ERROR."""
        address &= 0xFFF
        data &= MASK32
        error = self.register_write(address, data)
        self.records.append(RECORD_WRITE << 300 | error << 64 | data << 32 | address)
        return error

    def register_write(self, address, data):
        if address == REG_CONTROL:
            self.enable = data & 1
            return 0

        if address == REG_GROUP:
            size = data & 0x7F
            if size == 0 or size > 64 or not self.idle():
                return 1
            self.group_size = size
            return 0

        if address == REG_COLUMNS:
            columns = data & 0x7F
            if columns > 64 or not self.idle():
                return 1
            self.columns = columns
            return 0

        if REG_DESC <= address < REG_DESC + 4 * 64 and address % 4 == 0:
            if not self.idle():
                return 1
            self.descriptors[(address - REG_DESC) // 4] = data & 0x0FFFFFFF
            return 0

        return 1

    # -------------------------------------------------------------------------
    # Row input
    # -------------------------------------------------------------------------

    def beat(self, words, last=False, user=False, pad=0):
        """Offer one row beat of one to four words."""
        if not self.enable:
            raise UnsettledCase("row beat while CONTROL.enable is 0")
        if not 1 <= len(words) <= 4 or (len(words) < 4 and not last):
            raise ValueError("a beat holds four words, or one to four on the last")

        data = 0
        for position in range(4):
            word = words[position] if position < len(words) else pad
            data |= (word & MASK64) << (64 * position)
        keep = (1 << (8 * len(words))) - 1
        self.records.append(RECORD_BEAT << 300 | int(user) << 289 | int(last) << 288
                            | keep << 256 | data)

        self.row_words.extend(word & MASK64 for word in words)
        self.known_idle = False
        if last:
            words, self.row_words = self.row_words, []
            self.take_row(words, bool(user))

    def row(self, words, user=False, pad=0, stray_user=False):
        """Offer one row as beats, with row_tuser on the last beat."""
        if not words:
            raise ValueError("a row has at least one word")
        for start in range(0, len(words), 4):
            last = start + 4 >= len(words)
            self.beat(words[start:start + 4], last, user if last else stray_user, pad)

    def take_row(self, words, user):
        header = words[0]
        length = header & 0xFFFF
        header_bad = length == 0 or length > BANK_WORDS
        discard = header_bad or len(words) != length
        if header >> 63 and not discard:
            self.unsettled("header bit 63 set in a row that is not discarded")

        # The fit decision is taken on the header, before the length is
        # known to match the packet.
        fit_words = 1 if header_bad else length
        lane = self.row_index % LANES
        if self.group is None:
            self.open_group()
        elif self.group.used[lane] + fit_words > BANK_WORDS:
            if discard and self.group.used[lane] + 1 <= BANK_WORDS:
                self.unsettled("a discarded row decides a group end by its header length")
            self.close_group("fit")
            self.open_group()

        stored = [DISCARDED_ROW] if discard else list(words)
        self.group.used[lane] += len(stored)
        self.group.rows.append(stored)
        self.row_index += 1
        self.count("ROWS")
        if discard:
            self.count("DISCARDS")
            self.count("ERRORS")

        if user:
            self.close_group("user")
        elif len(self.group.rows) == self.group.size:
            self.close_group("size")

    # -------------------------------------------------------------------------
    # Groups
    # -------------------------------------------------------------------------

    def open_group(self):
        words = self.descriptors[:self.columns]
        if any(word is None for word in words):
            raise UnsettledCase("a used descriptor was never written")
        if not words:
            self.unsettled("a row group with COLUMNS at 0")
        self.group = Group(self.group_size, form_passes(words))

    def close_group(self, reason):
        group, self.group = self.group, None
        self.group_rows.append(len(group.rows))
        self.group_ends[reason] += 1
        for walk_pass in group.passes:
            build = PassBuild(walk_pass)
            for words in group.rows:
                walk = Walk(words, walk_pass).run()
                self.count("READS", walk.reads)
                self.count("ERRORS", walk.errors)
                if self.walk_hook is not None:
                    self.walk_hook(walk_pass, walk)
                for item in walk.items:
                    build.take(item)
            closed = build.finish()
            self.count("BLOCKS", len(closed))
            self.blocks.extend(closed)

    def wait_idle(self):
        if self.row_words or self.group is not None:
            raise UnsettledCase("wait until idle with a row group still open")
        self.records.append(RECORD_IDLE << 300)
        self.known_idle = True

    def finish(self):
        if self.row_words or self.group is not None:
            raise UnsettledCase("stimulus ends with a row group still open")
        self.finished = True

    # -------------------------------------------------------------------------
    # Case files
    # -------------------------------------------------------------------------

    def stimulus_lines(self):
        lines = ["%076x" % record for record in self.records]
        lines.append("%076x" % (RECORD_END << 300))
        return lines

    def expect_lines(self):
        lines = []
        for block in self.blocks:
            for data, keep, last in block.beats():
                line = (1 << 316 | block.column << 304 | block.user << 296
                        | last << 288 | keep << 256 | data)
                lines.append("%080x" % line)
        lines.append("%080x" % 0)
        return lines

    def count_lines(self):
        return ["%08x" % self.counters[name] for name in COUNTERS]

    def beat_count(self):
        return sum(1 for record in self.records if record >> 300 == RECORD_BEAT)
