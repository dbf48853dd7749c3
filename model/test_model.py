import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfu_model as m
from rfu_model import f32, from_f32, q, qf, qc


# HELPERS

def grid_block(parent=0, child=0, children=1, link=0, linked=0):
    # 4 x 4 vertex grid, eight quads, vertex 15 unnamed
    triangles = []
    for row, col in [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1)]:
        v = 4 * row + col
        triangles += [(v, v + 1, v + 4), (v + 1, v + 5, v + 4)]
    return m.Block(16, 16, parent, child, children, link, linked,
                   0x12345678, list(range(16)), triangles)


def single_job(blocks, positions, **registers):
    image = {}
    for i, (block, vertices) in enumerate(zip(blocks, positions)):
        for n, line in enumerate(m.block_image(block)):
            image[0x1000 + 2 * i + n] = line
        for n, line in enumerate(m.position_image(vertices)):
            image[0x2000 + 3 * i + n] = line
    regs = m.Registers()
    regs.write(m.BLOCK_BASE, 0x1000)
    regs.write(m.POSITION_BASE, 0x2000)
    regs.write(m.BLOCK_COUNT, len(blocks))
    regs.write(m.NODE_BASE, 0x3000)
    regs.write(m.OVERFLOW_BASE, 0x4000)
    for name, value in registers.items():
        regs.write(getattr(m, name), value)
    return m.run_job(image, regs)


def decoded(slot, k):
    # position of vertex k held by a slot, as floats
    frame = slot.frame
    place = slot.members.index(k)
    start = slot.size - len(slot.members) * frame.record_bits() + place * frame.record_bits()
    values = []
    shift = start
    for axis in range(3):
        offset = m.field(slot.bits, shift, frame.widths[axis])
        shift += frame.widths[axis]
        values.append(from_f32(m.to_binary32(frame.qlo[axis] + offset, frame.exps[axis])))
    return values


def floats(box):
    return [from_f32(b) for b in box[0]], [from_f32(b) for b in box[1]]


# NUMBER RULES

def test_grid_rounding():
    # step 1 at e = 127
    assert q(f32(2.5), 127) == 3
    assert q(f32(-2.5), 127) == -2
    assert q(f32(-0.5), 127) == 0
    assert q(f32(0.5), 127) == 1
    assert q(f32(1000.0), 127) == 1000
    assert q(f32(0.75), 126) == 2
    assert (qf(f32(2.5), 127), qc(f32(2.5), 127)) == (2, 3)
    assert (qf(f32(-2.5), 127), qc(f32(-2.5), 127)) == (-3, -2)
    assert (qf(f32(-0.5), 127), qc(f32(-0.5), 127)) == (-1, 0)
    assert (qf(f32(3.0), 127), qc(f32(3.0), 127)) == (3, 3)

    # zeros, negative zero and subnormals read as zero
    for bits in (0, 0x80000000, 0x00000001, 0x807FFFFF):
        assert (q(bits, 127), qf(bits, 127), qc(bits, 127)) == (0, 0, 0)

    # shift of 0 and the cap at 25
    assert q(f32(1.5), 104) == 3 << 22
    assert q(f32(1.0), 200) == 0
    assert (qf(f32(-1.0), 200), qc(f32(1.0), 200)) == (-1, 1)


def test_integer_to_binary32():
    assert m.to_binary32(1000, 127) == f32(1000.0)
    assert m.to_binary32(-3, 126) == f32(-1.5)
    assert m.to_binary32(1 << 24, 104) == f32(2.0)
    assert m.to_binary32(0, 140) == 0


# ENCODING RULE

def test_full_block_fits_at_ten_bits():
    # e = 137 - 23 + 13 = 127, so the grid step is 1
    positions = [(f32(1024.0 + 68 * k), f32(1500.0 + k), f32(1024.0 + 1023 * (k == 9)))
                 for k in range(16)]
    result = single_job([grid_block()], [positions], PRECISION=13)
    (slot,) = result.slots()
    assert slot.frame.exps == [127, 127, 127]
    assert slot.frame.widths == [10, 10, 10]
    assert slot.size == 1024 and not slot.frame.coarse
    assert [a for a, _ in result.writes] == [0x1000, 0x1001]
    assert decoded(slot, 9) == [1024.0 + 612, 1509.0, 2047.0]
    assert result.registers.read(m.SPLIT_COUNT) == 0

    # one more step on z needs 11 bits, and the block splits
    positions[3] = (positions[3][0], positions[3][1], f32(1023.0))
    result = single_job([grid_block()], [positions], PRECISION=13, OVERFLOW_LIMIT=4)
    assert result.outcomes[0].split


def test_leaf_box_holds_decoded_extremes():
    # x from 0.25 to 1000 at step 1 decodes to 0 .. 1000
    xs = [0.25] + [1000.0 * k / 15 for k in range(1, 15)] + [1000.0]
    positions = [(f32(x), f32(2.0), f32(-3.0)) for x in xs]
    result = single_job([grid_block()], [positions], PRECISION=14)
    (slot,) = result.slots()
    assert slot.frame.exps[0] == 127
    lo, hi = floats(result.outcomes[0].leaf_box)
    assert (lo[0], hi[0]) == (0.0, 1000.0)
    for k in range(16):
        values = decoded(slot, k)
        assert all(lo[a] <= values[a] <= hi[a] for a in range(3))

    # a maximum of 999.5 rounds up to 1000, beyond the raw value
    positions[15] = (f32(999.5), positions[15][1], positions[15][2])
    result = single_job([grid_block()], [positions], PRECISION=14)
    lo, hi = floats(result.outcomes[0].leaf_box)
    assert hi[0] == 1000.0 > 999.5


# NODE REFIT

def test_node_boxes_contain_leaves():
    rng = random.Random(5)
    for trial in range(200):
        refit = m.Refit(0)
        boxes = []
        for child in range(8):
            low = []
            high = []
            for axis in range(3):
                scale = 2.0 ** rng.randint(-20, 30)
                a = rng.uniform(-1, 1) * scale
                b = a + rng.uniform(0, 1) * scale * rng.choice([1e-6, 1e-2, 1])
                low.append(f32(a))
                high.append(f32(max(b, from_f32(f32(a)))))
            boxes.append((low, high))
        count = rng.randint(1, 8)
        slots = rng.sample(range(8), count)
        for child in slots:
            refit.leaf(7, child, count, boxes[child])
        ((address, line),) = refit.lines
        assert address == 7 and line >> 504 == count
        for child in range(8):
            box = m.decode_node_child(line, child)
            if child not in slots:
                assert box is None
                continue
            for axis in range(3):
                assert m.value_key(box[0][axis]) <= m.value_key(boxes[child][0][axis])
                assert m.value_key(box[1][axis]) >= m.value_key(boxes[child][1][axis])


def test_node_exponent_second_candidate():
    # g = 104 (step 2^-23); the spread of 511 gives j0 = 1
    low = f32(1.0 + 2.0 ** -23)
    high = f32(1.0 + 512 * 2.0 ** -23)
    box = ([low, low, low], [high, high, high])
    e, origin, children = m.node_axis([box] + [None] * 7, 0)
    assert (e, origin, children[0]) == (106, 1 << 21, (0, 128))

    # one step narrower keeps g + j0
    low = f32(1.0 + 2 * 2.0 ** -23)
    box = ([low, low, low], [high, high, high])
    e, origin, children = m.node_axis([box] + [None] * 7, 0)
    assert (e, origin, children[0], children[1]) == (105, (1 << 22) + 1, (0, 255), (255, 0))


def test_split_takes_last_overflow_slot():
    wide = [(f32(1024.0 + 68 * k), f32(1500.0 + k), f32(1024.0 + 1023 * (k == 8) - 1000 * (k == 9)))
            for k in range(16)]
    result = single_job([grid_block(children=2), grid_block(child=1, children=2)], [wide, wide],
                        PRECISION=13, OVERFLOW_NEXT=6, OVERFLOW_LIMIT=7)
    first, second = result.outcomes
    assert first.split and not second.split
    overflow, own = first.slots
    assert overflow.address == 0x4000 + 2 * 6 and overflow.members == list(range(5, 15))
    assert own.members == list(range(10))
    assert m.field(own.bits, 165, 16) == 6 and m.field(own.bits, 181, 2) == 0b11
    assert result.writes[0][0] == 0x4000 + 12
    assert second.slots[0].frame.coarse and m.field(second.slots[0].bits, 181, 3) == 0b100

    regs = result.registers
    assert regs.read(m.OVERFLOW_NEXT) == 7
    assert regs.read(m.STATUS) == m.STATUS_OVERFLOW_FULL | m.STATUS_PRECISION_LOST
    assert regs.read(m.SPLIT_COUNT) == 1 and regs.read(m.PRECISION_COUNT) == 1
    assert regs.read(m.NODES_WRITTEN) == 1 and len(result.nodes) == 1


def test_overflow_next_stops_at_65535():
    wide = [(f32(1024.0 + 68 * k), f32(1500.0 + k), f32(1024.0 + 1023 * (k == 8) - 1000 * (k == 9)))
            for k in range(16)]
    for limit in (0x10000, 0x1FFFF):
        blocks = [grid_block(child=n, children=3) for n in range(3)]
        result = single_job(blocks, [wide] * 3, PRECISION=13, OVERFLOW_NEXT=65534,
                            OVERFLOW_LIMIT=limit)
        assert [o.split for o in result.outcomes] == [True, False, False]
        assert result.outcomes[0].slots[0].address == 0x4000 + 2 * 65534
        assert result.registers.read(m.OVERFLOW_NEXT) == 65535
        assert result.registers.read(m.STATUS) & m.STATUS_OVERFLOW_FULL


# MAIN

if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
