from dataclasses import dataclass, field

SLOT_BYTES = 64
MAX_SLOTS = 4096
SLICES = 4
BANKS = 16
NULL_POINTER = 0xFFFFFFFF
DEAD_MARKER = (1 << 56) - 1
ADDRESS_MASK = (1 << 40) - 1

KIND_INTERNAL = 0
KIND_LEAF = 1


@dataclass
class Config:
    node_count: int
    src_base: int = 0
    node_dst: int = 0
    leaf_dst: int = 0
    inject_mode: int = 0
    inject_slot: int = 0

    def ecc_inject_register(self):
        return (self.inject_mode & 3) | ((self.inject_slot & 0xFFF) << 16)


@dataclass
class Header:
    valid: bool
    kind: int
    children: int
    primitives: int
    child_base: int
    primitive_base: int


@dataclass
class Result:
    cfg_error: bool
    node_region: bytes = b""
    leaf_region: bytes = b""
    node_totals: list = field(default_factory=lambda: [0] * SLICES)
    leaf_totals: list = field(default_factory=lambda: [0] * SLICES)
    node_bases: list = field(default_factory=lambda: [0] * SLICES)
    leaf_bases: list = field(default_factory=lambda: [0] * SLICES)
    lookups: list = field(default_factory=lambda: [0] * SLICES)
    pointers: dict = field(default_factory=dict)
    error_count: int = 0
    error_slot: int = None
    overlap: bool = False

    @property
    def node_bytes(self):
        return len(self.node_region)

    @property
    def leaf_bytes(self):
        return len(self.leaf_region)

    @property
    def lookup_error(self):
        return self.error_count > 0

    def error_slot_register(self):
        if self.error_slot is None:
            return 0
        return (1 << 31) | self.error_slot


# CONFIGURATION

def config_refused(config):
    if config.node_count == 0 or config.node_count > MAX_SLOTS:
        return True
    if config.src_base % 64 != 0:
        return True
    if config.node_dst % 8 != 0 or config.leaf_dst % 8 != 0:
        return True
    return False


def slice_ranges(node_count):
    quarter = (node_count + SLICES - 1) // SLICES
    return [(min(s * quarter, node_count), min((s + 1) * quarter, node_count)) for s in range(SLICES)]


def owner(slot, node_count):
    for s, (first, end) in enumerate(slice_ranges(node_count)):
        if first <= slot < end:
            return s
    raise ValueError(f"slot {slot} is outside a treelet of {node_count}")


def bank_of(slot):
    return slot % BANKS, slot // BANKS


# NODE FORMAT

def word(data, offset):
    return int.from_bytes(data[offset:offset + 4], "little")


def clamp_count(count):
    return 6 if count == 7 else count


def decode_header(slot):
    flags = word(slot, 0)
    return Header(
        valid=bool(flags & 1),
        kind=(flags >> 1) & 1,
        children=clamp_count((flags >> 4) & 7),
        primitives=clamp_count((flags >> 8) & 7),
        child_base=word(slot, 4),
        primitive_base=word(slot, 8),
    )


def slot_sizes(header):
    if not header.valid:
        return 0, 0
    if header.kind == KIND_INTERNAL:
        return 16 + 8 * header.children, 0
    return 16, 8 * header.primitives


# COMPACTION

def overlaps(first_start, first_size, second_start, second_size):
    if first_size == 0 or second_size == 0:
        return False
    return first_start < second_start + second_size and second_start < first_start + first_size


def compact(slots, config):
    if config_refused(config):
        return Result(cfg_error=True)

    count = config.node_count
    if len(slots) < count:
        raise ValueError("fewer slots than the node count")
    headers = [decode_header(slots[i]) for i in range(count)]
    ranges = slice_ranges(count)
    result = Result(cfg_error=False)

    # Pass one: local offsets and the table entries
    entries = [DEAD_MARKER] * count
    node_local = [0] * count
    leaf_local = [0] * count
    for s, (first, end) in enumerate(ranges):
        node_sum = 0
        leaf_sum = 0
        for i in range(first, end):
            node_local[i] = node_sum
            leaf_local[i] = leaf_sum
            if headers[i].valid:
                entries[i] = (leaf_sum << 28) | node_sum
            node_size, leaf_size = slot_sizes(headers[i])
            node_sum += node_size
            leaf_sum += leaf_size
        result.node_totals[s] = node_sum
        result.leaf_totals[s] = leaf_sum

    # Scan of totals
    for s in range(1, SLICES):
        result.node_bases[s] = result.node_bases[s - 1] + result.node_totals[s - 1]
        result.leaf_bases[s] = result.leaf_bases[s - 1] + result.leaf_totals[s - 1]

    # A double-bit error makes the entry uncorrectable, a single-bit one is corrected
    uncorrectable = None
    if config.inject_mode == 2 and config.inject_slot < count:
        uncorrectable = config.inject_slot

    def lookup(index, leaf):
        if index >= count or index == uncorrectable or entries[index] == DEAD_MARKER:
            return None
        base = result.leaf_bases if leaf else result.node_bases
        local = entries[index] >> 28 if leaf else entries[index] & ((1 << 28) - 1)
        return base[owner(index, count)] + local

    # Pass two: lookups, patch and the two packed streams
    node_region = bytearray()
    leaf_region = bytearray()
    for s, (first, end) in enumerate(ranges):
        for i in range(first, end):
            header = headers[i]
            if not header.valid:
                continue
            slot = bytearray(slots[i])
            result.lookups[s] += 1
            if header.kind == KIND_INTERNAL:
                pointer = lookup(header.child_base, leaf=False)
                field_offset = 4
            else:
                pointer = lookup(i, leaf=True)
                field_offset = 8
            if pointer is None:
                pointer = NULL_POINTER
                result.error_count += 1
                if result.error_slot is None:
                    result.error_slot = i
            slot[field_offset:field_offset + 4] = pointer.to_bytes(4, "little")
            result.pointers[i] = pointer
            node_size, leaf_size = slot_sizes(header)
            node_region += slot[0:node_size]
            leaf_region += slot[16:16 + leaf_size]

    result.node_region = bytes(node_region)
    result.leaf_region = bytes(leaf_region)
    result.overlap = (
        overlaps(config.src_base, SLOT_BYTES * count, config.node_dst, len(node_region))
        or overlaps(config.src_base, SLOT_BYTES * count, config.leaf_dst, len(leaf_region))
        or overlaps(config.node_dst, len(node_region), config.leaf_dst, len(leaf_region))
    )
    return result
