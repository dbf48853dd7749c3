import math
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfu_model as m
from rfu_model import f32

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CHECKED = list(range(0x00, 0x0F)) + [m.ID, 0x12, 0x3F]


# HEX FILES

def write_hex(path, entries):
    with open(path, "w") as out:
        out.write("\n".join(entries) + "\n" if entries else "0\n")


def line_entry(address, data):
    return "%08x%0128x" % (address, data)


def register_entry(address, value):
    return "%010x" % ((address << 32) | value)


# JOBS AND RUNS

class Job:
    def __init__(self, image, writes):
        self.image = image
        self.writes = writes
        self.result = None


def job_registers(block_base, position_base, count, node_base, overflow_base,
                  overflow_next, overflow_limit, precision):
    return [(m.STATUS, 0x1E), (m.BLOCK_BASE, block_base), (m.POSITION_BASE, position_base),
            (m.BLOCK_COUNT, count), (m.NODE_BASE, node_base), (m.OVERFLOW_BASE, overflow_base),
            (m.OVERFLOW_NEXT, overflow_next), (m.OVERFLOW_LIMIT, overflow_limit),
            (m.PRECISION, precision)]


class Run:
    def __init__(self, name):
        self.name = name
        self.jobs = []
        self.registers = m.Registers()

    def add(self, image, writes):
        job = Job(image, writes)
        for address, data in writes:
            assert not self.registers.write(address, data)
        job.result = m.run_job(image, self.registers)
        self.registers = job.result.registers.copy()
        self.jobs.append(job)
        return job.result

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder)
        write_hex(os.path.join(folder, "jobs.hex"), ["%08x" % len(self.jobs)])
        for index, job in enumerate(self.jobs):
            path = os.path.join(folder, "job%d" % index)
            os.makedirs(path)
            result = job.result
            lines = [line_entry(a, job.image[a]) for a in sorted(set(result.reads))]
            regs = [register_entry(a & 0x3F, d & m.MASK32) for a, d in job.writes]
            writes = [line_entry(a, d) for a, d in result.writes]
            nodes = [line_entry(a, d) for a, d in result.nodes]
            checks = [register_entry(a, result.registers.read(a)) for a in CHECKED]
            counts = [len(lines), len(regs), len(writes), len(nodes), len(checks),
                      result.registers.read(m.BLOCK_COUNT), 0, 0]
            write_hex(os.path.join(path, "counts.hex"), ["%08x" % c for c in counts])
            write_hex(os.path.join(path, "lines.hex"), lines)
            write_hex(os.path.join(path, "regs.hex"), regs)
            write_hex(os.path.join(path, "wr.hex"), writes)
            write_hex(os.path.join(path, "node.hex"), nodes)
            write_hex(os.path.join(path, "check.hex"), checks)

    def summary(self):
        slots = [slot for job in self.jobs for slot in job.result.slots()]
        folder = os.path.join(CASES, self.name)
        size = sum(os.path.getsize(os.path.join(root, name))
                   for root, _, names in os.walk(folder) for name in names)
        return {
            "blocks": sum(len(job.result.outcomes) for job in self.jobs),
            "largest slot": max((slot.size for slot in slots), default=0),
            "splits": sum(o.split for job in self.jobs for o in job.result.outcomes),
            "coarse slots": sum(slot.frame.coarse for slot in slots),
            "dropped": sum(job.result.dropped for job in self.jobs),
            "unwritten": sum(job.result.unwritten for job in self.jobs),
            "bytes": size,
        }


def place(image, block_base, position_base, index, block, positions, rng=None):
    filler = rng.getrandbits(m.SLOT_BITS) if rng else 0
    for n, line in enumerate(m.block_image(block, filler)):
        image[(block_base + 2 * index + n) & m.MASK32] = line
    filler = rng.getrandbits(3 * m.LINE_BITS) if rng else 0
    for n, line in enumerate(m.position_image(positions, filler)):
        image[(position_base + 3 * index + n) & m.MASK32] = line


def trial(block, positions, precision):
    return m.encode_block(block, positions, precision, {"next": 0, "limit": 1}, 0, 0)


# TOPOLOGIES

def grid_triangles():
    # 4 x 4 grid, eight quads; halves hold vertices 0-9 and 5-14, vertex 15 unnamed
    triangles = []
    for row, col in [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1)]:
        v = 4 * row + col
        triangles += [(v, v + 1, v + 4), (v + 1, v + 5, v + 4)]
    return triangles


def strip_triangles():
    # halves of eight triangles each name 15 vertices (0-14 and 1-15)
    first = [(2 * j, 2 * j + 1, 2 * j + 2) for j in range(7)] + [(14, 0, 1)]
    second = [(2 * j + 1, 2 * j + 2, 2 * j + 3) for j in range(7)] + [(15, 1, 2)]
    return first + second


def random_triangles(rng, vcount, tcount):
    return [tuple(rng.randrange(vcount) for _ in range(3)) for _ in range(tcount)]


def make_block(rng, triangles, vcount, parent, child, children, link=0, linked=0):
    return m.Block(vcount, len(triangles), parent, child, children, link, linked,
                   rng.getrandbits(32), [rng.getrandbits(8) for _ in range(vcount)], triangles)


# POSITIONS

def patch(rng, vcount, spans):
    # grid-like patch away from zero, span per axis as a fraction of the centre
    centre = [rng.choice([-1, 1]) * rng.uniform(4.0, 100.0) for _ in range(3)]
    positions = []
    for k in range(vcount):
        u = [(k % 4) / 3.0, (k // 4) / 3.0, rng.random()]
        point = []
        for axis in range(3):
            jitter = rng.uniform(0.0, 0.02)
            span = abs(centre[axis]) * spans[axis]
            point.append(f32(centre[axis] + math.copysign(span * min(1.0, u[axis] + jitter),
                                                          centre[axis])))
        positions.append(tuple(point))
    return positions


def fit_spans(rng, precision):
    # about 100 to 800 grid steps at the given PRECISION
    return [rng.uniform(0.05, 0.2) * 2.0 ** (precision - 12) for _ in range(3)]


def odd_value(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return 0
    if kind == 1:
        return 0x80000000
    return (rng.getrandbits(1) << 31) | rng.randrange(1, 1 << 23)


def random_value(rng, low, high):
    return f32(rng.choice([-1.0, 1.0]) * 2.0 ** rng.uniform(low, high))


def random_positions(rng, vcount):
    mode = rng.choice(["cluster", "cluster", "cluster", "mixed", "flat", "straddle"])
    if mode == "cluster":
        centre = [rng.choice([-1, 1]) * 2.0 ** rng.uniform(-40, 60) for _ in range(3)]
        spread = [abs(c) * 2.0 ** rng.uniform(-24, 1) for c in centre]
        values = [tuple(f32(c + rng.uniform(-1, 1) * s) for c, s in zip(centre, spread))
                  for _ in range(vcount)]
    elif mode == "mixed":
        values = [tuple(random_value(rng, -60, 98) for _ in range(3)) for _ in range(vcount)]
    elif mode == "flat":
        point = tuple(random_value(rng, -20, 40) for _ in range(3))
        values = [point] * vcount
    else:
        scale = 2.0 ** rng.uniform(-10, 20)
        values = [tuple(f32(rng.uniform(-scale, scale)) for _ in range(3)) for _ in range(vcount)]
    values = [list(v) for v in values]
    for point in values:
        for axis in range(3):
            if rng.random() < 0.08:
                point[axis] = odd_value(rng)
    return [tuple(point) for point in values]


# NODE ORDERS

def node_order(rng, leaves, window, parents):
    """Leaf (parent, child, children) list for a job, nodes interleaved within a window."""
    nodes = []
    total = 0
    while total < leaves:
        children = rng.randint(1, 8)
        count = children if rng.random() < 0.9 else rng.randint(1, children)
        count = min(count, leaves - total)
        parent = parents.pop()
        nodes.append([(parent, c, children) for c in rng.sample(range(8), count)])
        total += count
    order = []
    active = []
    while nodes or active:
        while nodes and len(active) < window:
            active.append(nodes.pop(0))
        node = rng.choice(active)
        order.append(node.pop(0))
        if not node:
            active.remove(node)
    return order


# RUNS

def workload():
    run = Run("workload")
    rng = random.Random(1001)
    precision = 12
    image = {}
    base = (0x00100000, 0x00200000, 0x00300000, 0x00400000)
    count = 512
    for i in range(count):
        wide = i % 8 == 7
        while True:
            block = make_block(rng, grid_triangles(), 16, 0x40 + i // 8, i % 8, 8)
            spans = fit_spans(rng, precision)
            if wide:
                spans[rng.randrange(3)] = rng.uniform(0.7, 1.0)
            positions = patch(rng, 16, spans)
            outcome = trial(block, positions, precision)
            if outcome.split == wide and not outcome.coarse_slots():
                break
        place(image, base[0], base[1], i, block, positions, rng)
    result = run.add(image, job_registers(base[0], base[1], count, base[2], base[3],
                                          0, 1024, precision))
    assert [o.split for o in result.outcomes] == [i % 8 == 7 for i in range(count)]
    assert len(result.nodes) == count // 8
    return run


def random_run():
    run = Run("random")
    rng = random.Random(2002)
    for index in range(6):
        regions = rng.sample(range(1, 15), 4)
        base = [(r << 28) + rng.randrange(1 << 20) for r in regions]
        count = rng.randint(48, 72)
        precision = rng.randrange(16)
        overflow_next = rng.randrange(2000)
        overflow_limit = rng.choice([overflow_next + rng.randint(0, 6),
                                     overflow_next + 200, rng.randrange(overflow_next + 1)])
        window = 20 if index == 5 else rng.randint(1, 8)
        parents = rng.sample(range(1 << 16), 200)
        order = node_order(rng, count, window, parents)

        image = {}
        for i, (parent, child, children) in enumerate(order):
            vcount = rng.randint(1, 16)
            tcount = rng.randint(1, 16)
            linked = int(rng.random() < 0.3)
            link = rng.randrange(max(1, overflow_next)) if linked else rng.getrandbits(16)
            block = make_block(rng, random_triangles(rng, vcount, tcount), vcount,
                               parent, child, children, link, linked)
            place(image, base[0], base[1], i, block, random_positions(rng, vcount), rng)

        # upper bits beyond each register field are ignored
        writes = job_registers(base[0], base[1], count | rng.getrandbits(8) << 24, base[2],
                               base[3], overflow_next | rng.getrandbits(16) << 16,
                               overflow_limit | rng.getrandbits(15) << 17,
                               precision | rng.getrandbits(28) << 4)
        writes += [(m.BLOCKS_DONE, rng.getrandbits(32)), (m.ID, 0), (0x20, rng.getrandbits(32))]
        run.add(image, writes)
    return run


def frames():
    run = Run("frames")
    rng = random.Random(3003)
    precision = 12
    count = 48
    base = (0x01000000, 0x02000000, 0x03000000, 0x04000000)
    plans = {0: "SFS", 1: "FFF", 2: "FFS", 3: "SSS", 4: "FFF", 5: None}

    memory = {}
    blocks = []
    for i in range(count):
        group = i % 6
        if group == 4:
            block = make_block(rng, [(0, 1, 2), (1, 3, 2)], 4, 0x100 + i // 8, i % 8, 8)
        elif group == 5:
            vcount = rng.randint(8, 12)
            block = make_block(rng, random_triangles(rng, vcount, rng.randint(6, 10)), vcount,
                               0x100 + i // 8, i % 8, 8)
        else:
            block = make_block(rng, grid_triangles(), 16, 0x100 + i // 8, i % 8, 8)
        blocks.append(block)
        for n, line in enumerate(m.block_image(block, rng.getrandbits(m.SLOT_BITS))):
            memory[base[0] + 2 * i + n] = line

    overflow_next = 300
    links = {}
    for frame in range(3):
        image = dict(memory)
        for i, block in enumerate(blocks):
            plan = plans[i % 6]
            while True:
                if plan is None:
                    positions = random_positions(rng, block.vcount)
                    break
                wide = plan[frame] == "S"
                spans = fit_spans(rng, precision)
                if wide:
                    spans[rng.randrange(3)] = rng.uniform(0.7, 1.0)
                positions = patch(rng, block.vcount, spans)
                if trial(block, positions, precision).split == wide:
                    break
            for n, line in enumerate(m.position_image(positions, rng.getrandbits(1536))):
                image[base[1] + 3 * i + n] = line
        result = run.add(image, job_registers(base[0], base[1], count, base[2], base[3],
                                              overflow_next, 400, precision))

        # frame checks: links kept for life, SPLIT follows the frame
        for i, outcome in enumerate(result.outcomes):
            own = outcome.slots[-1]
            plan = plans[i % 6]
            if plan is not None:
                assert outcome.split == (plan[frame] == "S")
            if outcome.split:
                slot = (outcome.slots[0].address - base[3]) // 2
                assert links.setdefault(i, slot) == slot
            if i in links:
                assert m.field(own.bits, 165, 17) == links[i] | 1 << 16
                assert m.field(own.bits, 182, 1) == int(outcome.split)
        for address, data in result.writes:
            if base[0] <= address < base[0] + 2 * count:
                memory[address] = data
        overflow_next = result.registers.read(m.OVERFLOW_NEXT)
    return run


def strip():
    run = Run("strip")
    rng = random.Random(4004)
    count = 24
    base = (0x00500000, 0x00600000, 0x00700000, 0x00800000)
    image = {}
    for i in range(count):
        block = make_block(rng, strip_triangles(), 16, 0x20 + i // 8, i % 8, 8)
        spans = [rng.uniform(2e-5, 5e-5) for _ in range(3)]
        spans[i % 3] = 2.0 ** -10 if i % 2 else rng.uniform(0.3, 1.0)
        positions = patch(rng, 16, spans)
        place(image, base[0], base[1], i, block, positions, rng)
    result = run.add(image, job_registers(base[0], base[1], count, base[2], base[3],
                                          0, 100, 0))
    for i, outcome in enumerate(result.outcomes):
        overflow, own = outcome.slots
        assert len(overflow.members) == len(own.members) == 15
        assert own.frame.coarse and overflow.frame.coarse == (i % 2 == 0)
        assert max(overflow.size, own.size) <= m.SLOT_BITS
    return run


def node_blocks(rng, order, base):
    image = {}
    previous = None
    for i, (parent, child, children, repeat) in enumerate(order):
        if repeat:
            block, positions = previous
            block = m.Block(block.vcount, block.tcount, parent, child, children, 0, 0,
                            block.id_base, block.id_deltas, block.triangles)
        else:
            vcount = rng.randint(3, 16)
            block = make_block(rng, random_triangles(rng, vcount, rng.randint(1, 16)), vcount,
                               parent, child, children)
            positions = patch(rng, vcount, [rng.uniform(0.01, 0.3) for _ in range(3)])
        place(image, base[0], base[1], i, block, positions, rng)
        previous = (block, positions)
    return image


def nodes():
    run = Run("nodes")
    rng = random.Random(5005)
    precision = 8
    base = (0x00A00000, 0x00B00000, 0x00C00000, 0x00D00000)

    # nodes of 1 to 8 leaves, in order and then interleaved
    order = []
    for size in range(1, 9):
        order += [(0x200 + size, c, size, False) for c in rng.sample(range(8), size)]
    interleaved = [[(0x300 + size, c, size, False) for c in rng.sample(range(8), size)]
                   for size in range(1, 9)]
    while any(interleaved):
        node = rng.choice([n for n in interleaved if n])
        order.append(node.pop(0))

    # a slot that receives the same box twice, and a leaf that lowers CHILDREN
    order += [(0x400, 0, 3, False), (0x400, 0, 3, True), (0x400, 5, 3, False)]
    order += [(0x401, 2, 3, False), (0x401, 6, 2, False)]
    image = node_blocks(rng, order, base)
    result = run.add(image, job_registers(base[0], base[1], len(order), base[2], base[3],
                                          0, 100, precision))
    assert result.dropped == result.unwritten == 0 and len(result.nodes) == 18

    # seventeen open nodes drop the oldest, which then reopens and stays open
    parents = [0x500 + 7 * n for n in range(17)]
    order = [(p, 3, 2, False) for p in parents] + [(p, 4, 2, False) for p in parents[1:]]
    order += [(parents[0], 4, 2, False)]
    image = node_blocks(rng, order, base)
    result = run.add(image, job_registers(base[0], base[1], len(order), base[2], base[3],
                                          0, 100, precision))
    assert (result.dropped, result.unwritten, len(result.nodes)) == (1, 1, 16)

    # a run of drops while leaves keep arriving for nodes already dropped
    order = [(0x600 + n, n % 8, 3, False) for n in range(20)]
    order += [(0x600 + n, (n + 1) % 8, 3, False) for n in range(20)]
    order += [(0x600 + n, (n + 2) % 8, 3, False) for n in range(4, 20)]
    image = node_blocks(rng, order, base)
    result = run.add(image, job_registers(base[0], base[1], len(order), base[2], base[3],
                                          0, 100, precision))
    assert result.dropped > 0 and result.unwritten > 0

    # a job that ends on a partial node
    order = [(0x700, c, 4, False) for c in range(4)] + [(0x701, c, 4, False) for c in range(4)]
    order += [(0x702, c, 5, False) for c in (1, 3, 4)]
    image = node_blocks(rng, order, base)
    result = run.add(image, job_registers(base[0], base[1], len(order), base[2], base[3],
                                          0, 100, precision))
    assert (result.dropped, result.unwritten, len(result.nodes)) == (0, 1, 2)

    # unions whose first candidate on the node grid spans 255 or 256 steps
    order, positions, edges = edge_nodes(rng)
    image = {}
    for i, ((parent, child, children), points) in enumerate(zip(order, positions)):
        block = make_block(rng, [(0, 1, 2), (1, 3, 2)], 4, parent, child, children)
        place(image, base[0], base[1], i, block, points, rng)
    result = run.add(image, job_registers(base[0], base[1], len(order), base[2], base[3],
                                          0, 100, 0))
    assert result.dropped == result.unwritten == 0 and len(result.nodes) == len(edges)
    for n, edge in enumerate(edges):
        union = m.union_box(result.outcomes[2 * n].leaf_box, result.outcomes[2 * n + 1].leaf_box)
        for axis, (low, high, _) in enumerate(edge):
            assert (union[0][axis], union[1][axis]) == (low, high)
    assert {first for edge in edges for _, _, first in edge} == {255, 256}

    # a job of 256 to 511 blocks in nodes of 1 to 8 leaves, the last closing with
    # the last leaf, and every third block split
    count = 300
    order = []
    while len(order) < count:
        size = min(rng.randint(1, 8), count - len(order))
        parent = 0x800 + len(order)
        order += [(parent, c, size) for c in rng.sample(range(8), size)]
    image = {}
    for i, (parent, child, children) in enumerate(order):
        while True:
            block = make_block(rng, grid_triangles(), 16, parent, child, children)
            spans = fit_spans(rng, precision)
            if i % 3 == 2:
                spans[rng.randrange(3)] = 8.0
            positions = patch(rng, 16, spans)
            outcome = trial(block, positions, precision)
            if outcome.split == (i % 3 == 2) and not outcome.coarse_slots():
                break
        place(image, base[0], base[1], i, block, positions, rng)
    result = run.add(image, job_registers(base[0], base[1], count, base[2], base[3],
                                          0, 200, precision))
    assert result.dropped == result.unwritten == 0 and result.registers.read(m.BLOCKS_DONE) == count
    assert [o.split for o in result.outcomes] == [i % 3 == 2 for i in range(count)]
    return run


# NODE EXPONENT EDGES

def first_spread(low, high):
    # j0 and the spread on grid g + j0 of the node rule
    bmax = max(m.exponent_field(low), m.exponent_field(high))
    g = max(bmax, 24) - 23
    j0 = max(0, (m.qc(high, g) - m.qf(low, g)).bit_length() - 8)
    return j0, m.qc(high, g + j0) - m.qf(low, g + j0)


def edge_axis(rng, negative, off_grid):
    # The low end lies in binade b on grid g = b - 23. An off-grid high end lies
    # half a step of g below a grid point, a binade lower, so its ceiling on g
    # rounds up. A positive off-grid high end needs a negative low end.
    g = rng.randint(130, 160) - 23
    while True:
        if off_grid and not negative:
            spread = (1 << 24) - 1 - rng.randrange(1 << 17)
            low_index = -((1 << 23) + rng.randrange(1 << 22))
        elif off_grid:
            spread = (1 << rng.randint(8, 12)) - 1 - rng.randrange(3)
            low_index = -((1 << 23) + rng.randrange(spread))
        else:
            spread = (1 << rng.randint(8, 12)) - 1 - rng.randrange(3)
            magnitude = rng.randrange(1 << 23, (1 << 24) - spread)
            low_index = -(magnitude + spread) if negative else magnitude
        high_index = low_index + spread
        if off_grid and not (0 < abs(high_index) < (1 << 23) and (high_index < 0) == negative):
            continue
        low = m.to_binary32(low_index, g)
        if off_grid:
            high = m.to_binary32(2 * high_index - 1, g - 1)
        else:
            high = m.to_binary32(high_index, g)
        first = first_spread(low, high)[1]
        if first in (255, 256):
            return low_index, high_index, g, off_grid, low, high, first


def edge_nodes(rng):
    """Two-leaf nodes whose union meets the 255 limit of the node rule on every axis."""
    kinds = [(False, False), (True, False), (True, True), (False, True)]
    order = []
    positions = []
    edges = []
    for n in range(24):
        axes = [edge_axis(rng, *kinds[(n + axis) % 4]) for axis in range(3)]
        first, second = rng.sample(range(8), 2)
        leaves = ([], [])
        for k in range(4):
            for leaf in range(2):
                point = []
                for low_index, high_index, g, off_grid, low, high, _ in axes:
                    if k == 0 or off_grid:
                        point.append(high if leaf else low)
                    else:
                        middle = (high_index - low_index) // 2
                        step = rng.randrange(middle + 1)
                        point.append(m.to_binary32(high_index - step if leaf else low_index + step, g))
                leaves[leaf].append(tuple(point))
        order += [(0x900 + n, first, 2), (0x900 + n, second, 2)]
        positions += list(leaves)
        edges.append([axis[-3:] for axis in axes])
    return order, positions, edges


def overflow_blocks(rng, kinds, base, precision):
    image = {}
    for i, kind in enumerate(kinds):
        linked = kind == "linked"
        while True:
            if kind.startswith("single"):
                triangles = [(0, 7, 15)]
            else:
                triangles = grid_triangles()
            block = make_block(rng, triangles, 16, 0x80, i, len(kinds), 2 if linked else 0,
                               int(linked))
            spans = fit_spans(rng, precision)
            if kind == "single wide":
                spans = [8.0, 8.0, 8.0]
            elif kind in ("split", "linked"):
                spans[rng.randrange(3)] = 8.0
            positions = patch(rng, 16, spans)
            outcome = trial(block, positions, precision)
            if kind in ("fit", "single fit") and outcome.slots[0].frame.coarse:
                continue
            if kind in ("split", "linked") and not outcome.split:
                continue
            if kind == "single wide" and not outcome.slots[0].frame.coarse:
                continue
            break
        place(image, base[0], base[1], i, block, positions, rng)
    return image


def overflow():
    run = Run("overflow")
    rng = random.Random(6006)
    precision = 8
    base = (0x00E00000, 0x00F00000, 0x01100000, 0x01200000)

    # one slot left: the first split takes it, later ones fall back
    kinds = ["fit", "split", "split", "linked", "single wide", "split"]
    image = overflow_blocks(rng, kinds, base, precision)
    result = run.add(image, job_registers(base[0], base[1], len(kinds), base[2], base[3],
                                          5, 6, precision))
    assert [o.split for o in result.outcomes] == [False, True, False, True, False, False]
    assert result.registers.read(m.OVERFLOW_NEXT) == 6

    # a single triangle never splits, even with slots free
    kinds = ["single wide", "single fit", "split"]
    image = overflow_blocks(rng, kinds, base, precision)
    result = run.add(image, job_registers(base[0], base[1], len(kinds), base[2], base[3],
                                          0, 100, precision))
    assert [o.split for o in result.outcomes] == [False, False, True]
    assert result.registers.read(m.STATUS) == m.STATUS_PRECISION_LOST

    # OVERFLOW_NEXT above OVERFLOW_LIMIT, and a limit of 0
    kinds = ["split", "linked", "fit"]
    for overflow_next, overflow_limit in ((50, 10), (0, 0)):
        image = overflow_blocks(rng, kinds, base, precision)
        result = run.add(image, job_registers(base[0], base[1], len(kinds), base[2], base[3],
                                              overflow_next, overflow_limit, precision))
        assert [o.split for o in result.outcomes] == [False, True, False]

    # slot 65,534 is the last, whatever the limit
    kinds = ["split"] * 6
    for overflow_limit in (0x10000, 0x1FFFF):
        image = overflow_blocks(rng, kinds, base, precision)
        result = run.add(image, job_registers(base[0], base[1], len(kinds), base[2], base[3],
                                              65534, overflow_limit, precision))
        assert [o.split for o in result.outcomes] == [True] + [False] * 5
        assert result.registers.read(m.OVERFLOW_NEXT) == 65535
        assert result.registers.read(m.STATUS) & m.STATUS_OVERFLOW_FULL
    return run


def small():
    run = Run("small")
    rng = random.Random(7007)
    precision = 10
    shapes = [(1, 1), (3, 1), (4, 2), (8, 6), (16, 16), (16, 16), (6, 4), (12, 10)]
    for index, base in enumerate([(0x100, 0x200, 0x300, 0x400), None,
                                  (0x00010000, 0x00020000, 0x00030000, 0x00040000)]):
        if base is None:
            run.add({}, job_registers(0x100, 0x200, 0, 0x300, 0x400, 3, 8, precision))
            continue
        order = shapes if index == 0 else rng.sample(shapes, len(shapes))
        image = {}
        for i, (vcount, tcount) in enumerate(order):
            parent, child, children = (0x10, i, 5) if i < 5 else (0x11, i - 5, 3)
            if vcount == 16:
                triangles = grid_triangles()
            else:
                triangles = random_triangles(rng, vcount, tcount)
            block = make_block(rng, triangles, vcount, parent, child, children)
            spans = fit_spans(rng, precision)
            if (vcount, tcount) == (16, 16) and order.index((16, 16)) != i:
                spans[1] = 1.0
            place(image, base[0], base[1], i, block, patch(rng, vcount, spans), rng)
        result = run.add(image, job_registers(base[0], base[1], len(order), base[2], base[3],
                                              3, 8, precision))
        assert sum(o.split for o in result.outcomes) == 1
        assert sum(len(o.slots[-1].lines()) == 1 for o in result.outcomes) >= 3
    return run


def recovery():
    # every block splits into a slot of its own, from slot 100 on
    run = Run("recovery")
    rng = random.Random(8008)
    precision = 8
    count = 40
    base = (0x01300000, 0x01400000, 0x01500000, 0x01600000)
    image = {}
    for i in range(count):
        while True:
            block = make_block(rng, grid_triangles(), 16, 0x100 + i, 0, 1)
            spans = fit_spans(rng, precision)
            spans[rng.randrange(3)] = 8.0
            positions = patch(rng, 16, spans)
            if trial(block, positions, precision).split:
                break
        place(image, base[0], base[1], i, block, positions, rng)
    result = run.add(image, job_registers(base[0], base[1], count, base[2], base[3],
                                          100, 0x8000, precision))
    assert all(o.split for o in result.outcomes)
    assert result.registers.read(m.OVERFLOW_NEXT) == 100 + count
    return run


def window():
    # blocks of 1 to 16 vertices for a slow L1
    run = Run("window")
    rng = random.Random(9009)
    precision = 10
    count = 140
    base = (0x00010000, 0x00020000, 0x00030000, 0x00040000)
    image = {}
    for i in range(count):
        vcount = rng.randint(1, 16)
        if vcount == 16:
            triangles = grid_triangles()
        else:
            triangles = random_triangles(rng, vcount, rng.randint(1, 16))
        block = make_block(rng, triangles, vcount, 0x30 + i // 8, i % 8, 8)
        positions = patch(rng, vcount, fit_spans(rng, precision))
        place(image, base[0], base[1], i, block, positions, rng)
    run.add(image, job_registers(base[0], base[1], count, base[2], base[3], 0, 1024, precision))
    return run


# RATE WORKLOADS

def half_triangles():
    # half A names vertices 0-7 and half B vertices 8-15
    first = [(j, (j + 1) % 8, (j + 2) % 8) for j in range(8)]
    return first + [tuple(k + 8 for k in t) for t in first]


def halves(rng, spans_a, spans_b, shift):
    # half B lies beside half A, moved by shift, with spans and shift as fractions of the centre
    centre = [rng.choice([-1, 1]) * rng.uniform(4.0, 100.0) for _ in range(3)]
    positions = []
    for k in range(16):
        spans, moved = (spans_a, [0.0] * 3) if k < 8 else (spans_b, shift)
        u = [(k % 8) / 7.0, rng.random(), rng.random()]
        positions.append(tuple(f32(c + abs(c) * (s * v + d))
                               for c, s, v, d in zip(centre, spans, u, moved)))
    return positions


def coarsening(outcome, positions, precision):
    # coarsening steps of each written slot, overflow slot first
    steps = []
    for slot in outcome.slots:
        exps = m.step_exponents(m.box_of(positions, slot.members), precision)
        steps.append(slot.frame.exps[0] - exps[0])
    return steps


def half_spans(rng, precision, steps, axis):
    # about 2^(16 + steps) grid steps on one axis when steps > 0
    spans = fit_spans(rng, precision)
    if steps:
        spans[axis] = 2.0 ** (steps - 8 + precision + rng.uniform(-0.4, 0.4))
    return spans


def rate_block(rng, steps, precision, index):
    # steps is None for a block that fits whole, else (kA, kB) of a split block
    while True:
        block = make_block(rng, half_triangles(), 16, 0x40 + index // 8, index % 8, 8)
        if steps is None:
            positions = patch(rng, 16, fit_spans(rng, precision))
        else:
            axis = rng.randrange(3)
            shift = [0.0] * 3
            shift[rng.randrange(3)] = rng.uniform(2.0, 8.0) * 2.0 ** (precision - 12)
            positions = halves(rng, half_spans(rng, precision, steps[0], axis),
                               half_spans(rng, precision, steps[1], axis), shift)
        outcome = trial(block, positions, precision)
        if steps is None and not outcome.split and not outcome.coarse_slots():
            return block, positions
        if steps is not None and outcome.split and \
                coarsening(outcome, positions, precision) == [steps[1], steps[0]]:
            return block, positions


def rate_job(run, rng, plan):
    precision = 2
    base = (0x00100000, 0x00200000, 0x00300000, 0x00400000)
    image = {}
    for i, steps in enumerate(plan):
        block, positions = rate_block(rng, steps, precision, i)
        place(image, base[0], base[1], i, block, positions, rng)
    result = run.add(image, job_registers(base[0], base[1], len(plan), base[2], base[3],
                                          0, 1024, precision))
    assert [o.split for o in result.outcomes] == [steps is not None for steps in plan]


def coarse_job(run, rng, count):
    # every block coarsens and, with no overflow slot, is written whole
    precision = 0
    base = (0x00100000, 0x00200000, 0x00300000, 0x00400000)
    image = {}
    for i in range(count):
        while True:
            vcount = rng.randint(12, 16)
            block = make_block(rng, random_triangles(rng, vcount, rng.randint(8, 16)), vcount,
                               0x40 + i // 8, i % 8, 8)
            positions = patch(rng, vcount, [2.0 ** rng.uniform(-13.0, -10.5) for _ in range(3)])
            outcome = m.encode_block(block, positions, precision, {"next": 0, "limit": 0}, 0, 0)
            if 1 <= coarsening(outcome, positions, precision)[0] <= 4:
                break
        place(image, base[0], base[1], i, block, positions, rng)
    result = run.add(image, job_registers(base[0], base[1], count, base[2], base[3],
                                          0, 0, precision))
    assert all(o.coarse_slots() == 1 and not o.split for o in result.outcomes)


def rate():
    # one block in four split, one in eight with kA + kB of 1 to 4, every block
    # coarsened, and no split at all
    run = Run("rate")
    rng = random.Random(1010)
    count = 480
    rate_job(run, rng, [(0, 0) if i % 4 == 3 else None for i in range(count)])
    pairs = [(a, total - a) for total in range(1, 5) for a in range(total + 1)]
    rate_job(run, rng, [pairs[(i // 8) % len(pairs)] if i % 8 == 7 else None
                        for i in range(count)])
    coarse_job(run, rng, 160)
    rate_job(run, rng, [None] * count)
    return run


# MAIN

def main():
    runs = [workload(), random_run(), frames(), strip(), nodes(), overflow(), small(),
            recovery(), window(), rate()]
    os.makedirs(CASES, exist_ok=True)
    for run in runs:
        shutil.rmtree(os.path.join(CASES, run.name), ignore_errors=True)
        run.write()
    with open(os.path.join(CASES, "GENERATED.txt"), "w") as out:
        out.write("Written by model/make_cases.py; do not edit.\n")

    total = 0
    for run in runs:
        figures = run.summary()
        total += figures["bytes"]
        print("%-9s jobs %d " % (run.name, len(run.jobs)) +
              " ".join("%s %d," % item for item in figures.items()).rstrip(","))
    print("total bytes %d" % total)
    assert total < 4 * 1024 * 1024


if __name__ == "__main__":
    main()
