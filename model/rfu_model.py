import struct
from collections import OrderedDict

MASK32 = (1 << 32) - 1
LINE_BITS = 512
LINE_MASK = (1 << LINE_BITS) - 1
SLOT_BITS = 1024
HEADER_BITS = 192
MAX_VERTICES = 16
MAX_TRIANGLES = 16
OPEN_NODES = 16
NODE_CHILDREN = 8
OVERFLOW_SLOTS = 0xFFFF
COUNTER_MAX = (1 << 24) - 1
UNIT_ID = 0x52465531


# NUMBER RULES

def fields(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    significand = 0 if exponent == 0 else (1 << 23) | (bits & 0x7FFFFF)
    return sign, exponent, significand


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def _grid(bits, e):
    sign, exponent, significand = fields(bits)
    assert exponent < 255, "position is not finite"
    shift = min(e + 23 - exponent, 25)
    assert shift >= 0, "grid shift below zero"
    return (-significand if sign else significand), shift


def q(bits, e):
    t, shift = _grid(bits, e)
    if shift == 0:
        return t
    return (t + (1 << (shift - 1))) >> shift


def qf(bits, e):
    t, shift = _grid(bits, e)
    return t >> shift


def qc(bits, e):
    t, shift = _grid(bits, e)
    return -((-t) >> shift)


def to_binary32(n, e):
    if n == 0:
        return 0
    magnitude = abs(n)
    assert magnitude <= 1 << 24, "grid integer out of range"
    top = magnitude.bit_length() - 1
    exponent = top + e
    assert 1 <= exponent <= 254, "grid value not a normal binary32"
    if top <= 23:
        fraction = (magnitude << (23 - top)) & 0x7FFFFF
    else:
        assert magnitude & ((1 << (top - 23)) - 1) == 0
        fraction = (magnitude >> (top - 23)) & 0x7FFFFF
    return ((1 if n < 0 else 0) << 31) | (exponent << 23) | fraction


def value_key(bits):
    # exponent field 0 reads as zero
    if exponent_field(bits) == 0:
        return 0
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_f32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def field(vector, lsb, width):
    return (vector >> lsb) & ((1 << width) - 1)


# BLOCK FORMAT

class Block:
    def __init__(self, vcount, tcount, parent, child, children, link, linked,
                 id_base, id_deltas, triangles):
        self.vcount = vcount
        self.tcount = tcount
        self.parent = parent
        self.child = child
        self.children = children
        self.link = link
        self.linked = linked
        self.id_base = id_base
        self.id_deltas = list(id_deltas)
        self.triangles = [tuple(t) for t in triangles]

    def topology_bits(self):
        return 224 + 8 * self.vcount + 12 * self.tcount

    def triangle_start(self):
        return 224 + 8 * self.vcount


def decode_block(slot):
    vcount = field(slot, 132, 5)
    tcount = field(slot, 137, 5)
    assert 1 <= vcount <= MAX_VERTICES and 1 <= tcount <= MAX_TRIANGLES
    first = 224 + 8 * vcount
    triangles = []
    for j in range(tcount):
        word = field(slot, first + 12 * j, 12)
        triangle = (word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF)
        assert max(triangle) < vcount, "vertex index beyond VCOUNT"
        triangles.append(triangle)
    return Block(
        vcount=vcount,
        tcount=tcount,
        parent=field(slot, 142, 16),
        child=field(slot, 158, 3),
        children=field(slot, 161, 4),
        link=field(slot, 165, 16),
        linked=field(slot, 181, 1),
        id_base=field(slot, 192, 32),
        id_deltas=[field(slot, 224 + 8 * k, 8) for k in range(vcount)],
        triangles=triangles)


def pack_topology(block):
    slot = block.vcount << 132
    slot |= block.tcount << 137
    slot |= block.parent << 142
    slot |= block.child << 158
    slot |= block.children << 161
    slot |= block.link << 165
    slot |= block.linked << 181
    slot |= block.id_base << 192
    for k, delta in enumerate(block.id_deltas):
        slot |= delta << (224 + 8 * k)
    first = block.triangle_start()
    for j, (a, b, c) in enumerate(block.triangles):
        slot |= (a | b << 4 | c << 8) << (first + 12 * j)
    return slot


def topology_mask(block):
    # Bits of a slot that the unit reads: header topology, IDs, triangles.
    mask = ((1 << 50) - 1) << 132
    mask |= ((1 << (block.topology_bits() - 192)) - 1) << 192
    return mask


def decode_positions(vector, vcount):
    positions = []
    for k in range(vcount):
        record = field(vector, 96 * k, 96)
        positions.append((record & MASK32, (record >> 32) & MASK32, record >> 64))
    return positions


def pack_positions(positions):
    vector = 0
    for k, (x, y, z) in enumerate(positions):
        vector |= (x | y << 32 | z << 64) << (96 * k)
    return vector


def block_image(block, filler=0):
    """The two lines of an input block, with filler bits wherever the unit does not read."""
    slot = pack_topology(block) | (filler & ~topology_mask(block) & ((1 << SLOT_BITS) - 1))
    return [slot & LINE_MASK, slot >> LINE_BITS]


def position_image(positions, filler=0):
    """The three position lines of a block, with filler in the records at or above VCOUNT."""
    used = (1 << (96 * len(positions))) - 1
    vector = pack_positions(positions) | (filler & ~used & ((1 << (3 * LINE_BITS)) - 1))
    return [field(vector, LINE_BITS * n, LINE_BITS) for n in range(3)]


# ENCODING RULE

class Frame:
    def __init__(self, exps, qlo, qhi, coarse):
        self.exps = exps
        self.qlo = qlo
        self.qhi = qhi
        self.widths = [max(10, (h - l).bit_length()) for l, h in zip(qlo, qhi)]
        self.coarse = coarse

    def record_bits(self):
        return sum(self.widths)

    def fits(self, base_bits, count):
        return max(self.widths) <= 16 and base_bits + count * self.record_bits() <= SLOT_BITS

    def origin(self):
        return [to_binary32(n, e) for n, e in zip(self.qlo, self.exps)]

    def box(self):
        lo = [to_binary32(n, e) for n, e in zip(self.qlo, self.exps)]
        hi = [to_binary32(n, e) for n, e in zip(self.qhi, self.exps)]
        return lo, hi


def box_of(positions, members):
    lo = []
    hi = []
    for axis in range(3):
        values = [positions[k][axis] for k in members]
        lo.append(min(values, key=value_key))
        hi.append(max(values, key=value_key))
    return lo, hi


def step_exponents(box, precision):
    lo, hi = box
    return [max(max(exponent_field(l), exponent_field(h)), 24) - 23 + precision
            for l, h in zip(lo, hi)]


def frame_at(box, exps, coarse):
    lo, hi = box
    return Frame(exps, [q(l, e) for l, e in zip(lo, exps)],
                 [q(h, e) for h, e in zip(hi, exps)], coarse)


def choose_frame(positions, members, precision, base_bits):
    box = box_of(positions, members)
    exps = step_exponents(box, precision)
    k = 0
    while True:
        frame = frame_at(box, [e + k for e in exps], k > 0)
        if frame.fits(base_bits, len(members)):
            assert max(frame.exps) <= 255, "step exponent beyond 8 bits"
            return frame
        k += 1


def pack_header(frame, vcount):
    header = 0
    for axis, origin in enumerate(frame.origin()):
        header |= origin << (32 * axis)
        header |= frame.exps[axis] << (96 + 8 * axis)
        header |= (frame.widths[axis] - 10) << (120 + 4 * axis)
    header |= vcount << 132
    header |= int(frame.coarse) << 183
    return header


def pack_offsets(frame, positions, members, start):
    slot = 0
    record_bits = frame.record_bits()
    for place, k in enumerate(members):
        record = 0
        shift = 0
        for axis in range(3):
            offset = q(positions[k][axis], frame.exps[axis]) - frame.qlo[axis]
            assert 0 <= offset < 1 << frame.widths[axis]
            record |= offset << shift
            shift += frame.widths[axis]
        slot |= record << (start + place * record_bits)
    return slot


def slot_lines(address, slot, size):
    assert size <= SLOT_BITS and slot >> size == 0
    lines = [(address & MASK32, slot & LINE_MASK)]
    if size > LINE_BITS:
        lines.append(((address + 1) & MASK32, slot >> LINE_BITS))
    return lines


class Slot:
    def __init__(self, own, address, bits, size, frame, members):
        self.own = own
        self.address = address
        self.bits = bits
        self.size = size
        self.frame = frame
        self.members = members

    def lines(self):
        return slot_lines(self.address, self.bits, self.size)


class Outcome:
    def __init__(self, block, slots, split, overflow_full, leaf_box):
        self.block = block
        self.slots = slots
        self.split = split
        self.overflow_full = overflow_full
        self.leaf_box = leaf_box

    def coarse_slots(self):
        return sum(1 for slot in self.slots if slot.frame.coarse)


def union_box(first, second):
    lo = [min(a, b, key=value_key) for a, b in zip(first[0], second[0])]
    hi = [max(a, b, key=value_key) for a, b in zip(first[1], second[1])]
    return lo, hi


def own_slot_bits(block, frame, positions, members, split, link, linked):
    relinked = Block(block.vcount, block.tcount, block.parent, block.child, block.children,
                     link, linked, block.id_base, block.id_deltas, block.triangles)
    bits = pack_topology(relinked)
    bits |= pack_header(frame, block.vcount) & ~(0x1F << 132)
    bits |= int(split) << 182
    bits |= pack_offsets(frame, positions, members, block.topology_bits())
    return bits


def encode_block(block, positions, precision, overflow, own_address, overflow_base):
    """Encode one block. overflow is a dict with 'next' and 'limit', updated in place."""
    whole = list(range(block.vcount))
    topology_bits = block.topology_bits()
    frame = choose_frame(positions, whole, precision, topology_bits)

    split = False
    overflow_full = False
    if frame.coarse and block.tcount >= 2:
        if block.linked:
            split = True
            link = block.link
        elif overflow["next"] < min(overflow["limit"], OVERFLOW_SLOTS):
            split = True
            link = overflow["next"]
            overflow["next"] += 1
        else:
            overflow_full = True

    # unsplit block, fitting or coarse
    if not split:
        bits = own_slot_bits(block, frame, positions, whole, False, block.link, block.linked)
        size = topology_bits + len(whole) * frame.record_bits()
        slot = Slot(True, own_address, bits, size, frame, whole)
        return Outcome(block, [slot], False, overflow_full, frame.box())

    # split into halves
    half = (block.tcount + 1) // 2
    members_a = sorted({k for t in block.triangles[:half] for k in t})
    members_b = sorted({k for t in block.triangles[half:] for k in t})
    frame_a = choose_frame(positions, members_a, precision, topology_bits)
    frame_b = choose_frame(positions, members_b, precision, HEADER_BITS)

    bits_b = pack_header(frame_b, len(members_b))
    bits_b |= pack_offsets(frame_b, positions, members_b, HEADER_BITS)
    size_b = HEADER_BITS + len(members_b) * frame_b.record_bits()
    slot_b = Slot(False, (overflow_base + 2 * link) & MASK32, bits_b, size_b, frame_b, members_b)

    bits_a = own_slot_bits(block, frame_a, positions, members_a, True, link, 1)
    size_a = topology_bits + len(members_a) * frame_a.record_bits()
    slot_a = Slot(True, own_address, bits_a, size_a, frame_a, members_a)

    return Outcome(block, [slot_b, slot_a], True, False,
                   union_box(frame_a.box(), frame_b.box()))


# NODE REFIT

def node_axis(boxes, axis):
    present = [b for b in boxes if b is not None]
    low = min((b[0][axis] for b in present), key=value_key)
    high = max((b[1][axis] for b in present), key=value_key)
    bmax = max(exponent_field(low), exponent_field(high))
    g = max(bmax, 24) - 23
    spread = qc(high, g) - qf(low, g)
    j0 = max(0, spread.bit_length() - 8)
    if qc(high, g + j0) - qf(low, g + j0) <= 255:
        e = g + j0
    else:
        e = g + j0 + 1
    origin = qf(low, e)
    children = []
    for b in boxes:
        if b is None:
            children.append((255, 0))
        else:
            lo = qf(b[0][axis], e) - origin
            hi = qc(b[1][axis], e) - origin
            assert 0 <= lo <= hi <= 255
            children.append((lo, hi))
    return e, origin, children


def node_line(boxes, child_count):
    line = 0
    for axis in range(3):
        e, origin, children = node_axis(boxes, axis)
        line |= to_binary32(origin, e) << (32 * axis)
        line |= e << (96 + 8 * axis)
        for c, (lo, hi) in enumerate(children):
            line |= lo << (120 + 48 * c + 8 * axis)
            line |= hi << (144 + 48 * c + 8 * axis)
    line |= child_count << 504
    return line


def decode_node_child(line, c):
    """Child box c of a node line, as binary32 bit triples (lo, hi), None when empty."""
    lo = []
    hi = []
    for axis in range(3):
        origin = field(line, 32 * axis, 32)
        e = field(line, 96 + 8 * axis, 8)
        base = qf(origin, e)
        low = field(line, 120 + 48 * c + 8 * axis, 8)
        high = field(line, 144 + 48 * c + 8 * axis, 8)
        if low > high:
            return None
        lo.append(to_binary32(base + low, e))
        hi.append(to_binary32(base + high, e))
    return lo, hi


class OpenNode:
    def __init__(self):
        self.boxes = [None] * NODE_CHILDREN
        self.received = 0


class Refit:
    def __init__(self, node_base):
        self.node_base = node_base
        self.table = OrderedDict()
        self.lines = []
        self.dropped = 0
        self.unwritten = 0

    def leaf(self, parent, child, children, box):
        node = self.table.get(parent)
        if node is None:
            if len(self.table) == OPEN_NODES:
                self.table.popitem(last=False)
                self.dropped += 1
            node = OpenNode()
            self.table[parent] = node
        node.boxes[child] = box
        node.received += 1
        if node.received >= children:
            del self.table[parent]
            address = (self.node_base + parent) & MASK32
            self.lines.append((address, node_line(node.boxes, children)))

    def finish(self):
        self.unwritten = len(self.table)
        self.table.clear()


# REGISTER FILE

CTRL = 0x00
STATUS = 0x01
BLOCK_BASE = 0x02
POSITION_BASE = 0x03
BLOCK_COUNT = 0x04
NODE_BASE = 0x05
OVERFLOW_BASE = 0x06
OVERFLOW_NEXT = 0x07
OVERFLOW_LIMIT = 0x08
PRECISION = 0x09
BLOCKS_DONE = 0x0A
SPLIT_COUNT = 0x0B
PRECISION_COUNT = 0x0C
NODES_WRITTEN = 0x0D
NODES_DROPPED = 0x0E
SENSOR_CTRL = 0x0F
SENSOR_CODE = 0x10
ID = 0x11

STATUS_BUSY = 1 << 0
STATUS_NODE_DROPPED = 1 << 1
STATUS_NODE_UNWRITTEN = 1 << 2
STATUS_PRECISION_LOST = 1 << 3
STATUS_OVERFLOW_FULL = 1 << 4

WRITE_MASKS = {
    BLOCK_BASE: MASK32,
    POSITION_BASE: MASK32,
    BLOCK_COUNT: COUNTER_MAX,
    NODE_BASE: MASK32,
    OVERFLOW_BASE: MASK32,
    OVERFLOW_NEXT: 0xFFFF,
    OVERFLOW_LIMIT: 0x1FFFF,
    PRECISION: 0xF,
}

COUNTERS = (BLOCKS_DONE, SPLIT_COUNT, PRECISION_COUNT, NODES_WRITTEN, NODES_DROPPED)


class Registers:
    def __init__(self):
        self.values = {addr: 0 for addr in range(64)}
        self.values[ID] = UNIT_ID

    def copy(self):
        other = Registers()
        other.values = dict(self.values)
        return other

    def write(self, addr, data):
        """Register write with BUSY at 0. Returns True when it starts a job."""
        addr &= 0x3F
        data &= MASK32
        if addr == CTRL:
            return bool(data & 1)
        if addr == STATUS:
            self.values[STATUS] &= ~(data & 0x1E)
        elif addr in WRITE_MASKS:
            self.values[addr] = data & WRITE_MASKS[addr]
        return False

    def read(self, addr):
        addr &= 0x3F
        if addr == CTRL:
            return self.values[STATUS] & STATUS_BUSY
        if addr in WRITE_MASKS or addr in COUNTERS or addr in (STATUS, ID):
            return self.values[addr]
        return 0

    def count(self, addr, amount=1):
        self.values[addr] = min(COUNTER_MAX, self.values[addr] + amount)


# JOB

class JobResult:
    def __init__(self):
        self.writes = []
        self.nodes = []
        self.registers = None
        self.reads = []
        self.outcomes = []
        self.dropped = 0
        self.unwritten = 0

    def slots(self):
        return [slot for outcome in self.outcomes for slot in outcome.slots]


def run_job(image, registers):
    """Run one job on a memory image (line address to 512-bit int) from the register state."""
    regs = registers.copy()
    result = JobResult()

    # latch and clear
    block_base = regs.values[BLOCK_BASE]
    position_base = regs.values[POSITION_BASE]
    block_count = regs.values[BLOCK_COUNT]
    node_base = regs.values[NODE_BASE]
    overflow_base = regs.values[OVERFLOW_BASE]
    precision = regs.values[PRECISION]
    overflow = {"next": regs.values[OVERFLOW_NEXT], "limit": regs.values[OVERFLOW_LIMIT]}
    for addr in COUNTERS:
        regs.values[addr] = 0

    def read(address):
        address &= MASK32
        result.reads.append(address)
        if address not in image:
            raise KeyError("line 0x%08x is not in the memory image" % address)
        return image[address]

    refit = Refit(node_base)
    status = 0
    for i in range(block_count):
        own_address = (block_base + 2 * i) & MASK32
        slot = read(own_address) | read(own_address + 1) << LINE_BITS
        position_address = position_base + 3 * i
        vector = 0
        for n in range(3):
            vector |= read(position_address + n) << (LINE_BITS * n)

        block = decode_block(slot)
        positions = decode_positions(vector, block.vcount)
        outcome = encode_block(block, positions, precision, overflow, own_address, overflow_base)
        result.outcomes.append(outcome)
        for written in outcome.slots:
            result.writes.extend(written.lines())

        # counters and flags
        if outcome.split:
            regs.count(SPLIT_COUNT)
        if outcome.overflow_full:
            status |= STATUS_OVERFLOW_FULL
        if outcome.coarse_slots():
            regs.count(PRECISION_COUNT, outcome.coarse_slots())
            status |= STATUS_PRECISION_LOST
        regs.count(BLOCKS_DONE)

        refit.leaf(block.parent, block.child, block.children, outcome.leaf_box)

    refit.finish()
    result.nodes = refit.lines
    result.dropped = refit.dropped
    result.unwritten = refit.unwritten
    regs.count(NODES_WRITTEN, len(refit.lines))
    regs.count(NODES_DROPPED, refit.dropped + refit.unwritten)
    if refit.dropped:
        status |= STATUS_NODE_DROPPED
    if refit.unwritten:
        status |= STATUS_NODE_UNWRITTEN
    regs.values[STATUS] = (regs.values[STATUS] | status) & ~STATUS_BUSY
    regs.values[OVERFLOW_NEXT] = overflow["next"]
    result.registers = regs
    return result
