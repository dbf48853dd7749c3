"""Hold a placed rfu database and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]
The floorplan database defaults to 2_floorplan.odb beside the placed one.
"""

import os
import re
import shutil
import sys
import tomllib

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UTILISATION = 52.0
UTILISATION_TOLERANCE = 1.0
ASPECT = 1.6
# The die ratio, which chip integration sees, must round to 1.600.
ASPECT_TOLERANCE = 0.0005
KEEPOUT = 4.0
BUS_BAND = 55.0
CORE_CHAINS = 16
ASYNCHRONOUS_PORTS = {"rst_n", "sens_rst_n"}
PAIRS = [
    ("u_fetch.u_ibuf_bank0", "u_fetch.u_ibuf_bank1"),
    ("u_refit.u_pnode_bank0", "u_refit.u_pnode_bank1"),
    ("u_writer.u_stage_bank0", "u_writer.u_stage_bank1"),
    (".u_tri_bank0", ".u_tri_bank1"),
    (".u_vid_bank0", ".u_vid_bank1"),
    ("u_gather.u_vbuf_bank0", "u_gather.u_vbuf_bank1"),
    ("u_gather.u_vbuf_bank2", "u_gather.u_vbuf_bank3"),
    ("u_gather.u_vbuf_bank4", "u_gather.u_vbuf_bank5"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, shape):
    return tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# FLOORPLAN

def check_outline(block):
    core = box_of(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilisation = 100 * area / (width * height)
    check(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
          f"floorplan utilisation {utilisation:.2f}% is not {UTILISATION}% +- {UTILISATION_TOLERANCE}")
    die = box_of(block, block.getDieArea())
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE,
          f"die {die_width:.3f} x {die_height:.3f} um has a ratio of {die_width / die_height:.4f}, not {ASPECT:.3f}")
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, ratio {die_width / die_height:.4f}, "
          f"core {width:.3f} x {height:.3f} um, utilisation at floorplan {utilisation:.2f}%")


def check_sensor(block):
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "td_sensor"]
    if not check(len(sensors) == 1 and plain(sensors[0].getName()) == "u_sensor", "u_sensor not found"):
        return
    sensor = box_of(block, sensors[0].getBBox())
    keepout = (sensor[0] - KEEPOUT, sensor[1] - KEEPOUT, sensor[2] + KEEPOUT, sensor[3] + KEEPOUT)
    # Rows under the keep-out would let legalisation fill it. Cells themselves
    # are judged once placement is legal; after global placement some still
    # overlap the edge of the keep-out, and legalisation moves them out.
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(block, row.getBBox()), keepout)]
    check(not rows, f"{len(rows)} rows under the sensor keep-out, such as {rows[:3]}")
    row_ys = {row.getBBox().yMin() for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    legal = all(inst.getBBox().yMin() in row_ys for inst in cells)
    intruders = [plain(inst.getName()) for inst in cells if overlaps(box_of(block, inst.getBBox()), keepout)]
    if legal:
        check(not intruders, f"{len(intruders)} cells inside the sensor keep-out, such as {intruders[:3]}")
    hard = [b for b in block.getBlockages() if not b.isSoft()
            and all(abs(x - y) < 0.01 for x, y in zip(box_of(block, b.getBBox()), keepout))]
    check(hard, "no hard placement blockage over the sensor keep-out")

    # The signal pins face u_sensor_if: its cells sit on the pin side of the sensor.
    pin_boxes = [box_of(block, iterm.getBBox()) for iterm in sensors[0].getITerms()
                 if iterm.getSigType() not in ("POWER", "GROUND")]
    pins = (sum((b[0] + b[2]) / 2 for b in pin_boxes) / len(pin_boxes),
            sum((b[1] + b[3]) / 2 for b in pin_boxes) / len(pin_boxes))
    interface = [box_of(block, inst.getBBox()) for inst in block.getInsts()
                 if plain(inst.getName()).startswith("u_sensor_if.")]
    if check(interface, "no u_sensor_if cells found"):
        ix = sum((b[0] + b[2]) / 2 for b in interface) / len(interface)
        iy = sum((b[1] + b[3]) / 2 for b in interface) / len(interface)
        centre = ((sensor[0] + sensor[2]) / 2, (sensor[1] + sensor[3]) / 2)
        pin_side = (pins[0] - centre[0], pins[1] - centre[1])
        cell_side = (ix - centre[0], iy - centre[1])
        check(pin_side[0] * cell_side[0] + pin_side[1] * cell_side[1] > 0,
              f"sensor pins point {pin_side} away from u_sensor_if at {cell_side}")
    state = "legal placement" if legal else "before legalisation"
    print(f"sensor: {sensor}, {len(intruders)} cells over the keep-out ({state}), {len(rows)} rows under it")


def macros_by_name(block):
    return {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def macro_ending(macros, suffix):
    """The one macro whose name ends in suffix; the split-queue banks may sit in more than one unit."""
    found = [inst for name, inst in macros.items() if name.endswith(suffix)]
    return found[0] if len(found) == 1 else None


def check_macros(block):
    macros = macros_by_name(block)
    for left_name, right_name in PAIRS:
        left = macro_ending(macros, left_name + ".u_macro")
        right = macro_ending(macros, right_name + ".u_macro")
        if not check(left and right, f"macro pair {left_name}, {right_name} missing"):
            continue
        check(left.getOrient() == "MY" and right.getOrient() == "R0",
              f"pair {left_name}/{right_name} is {left.getOrient()}/{right.getOrient()}, not MY/R0")
        check(left.getBBox().xMax() < right.getBBox().xMin(),
              f"pair {left_name}/{right_name} does not face a channel")
        check(left.getPlacementStatus() in ("FIRM", "LOCKED"), f"{left_name} is not fixed")
    print(f"macros: {len(PAIRS)} pairs checked")


# PINS

def pin_of(block, bterm):
    bpins = bterm.getBPins()
    if not bpins:
        return None
    shape = bpins[0].getBoxes()[0]
    return shape.getTechLayer().getName(), box_of(block, shape)


def edge_of(die, box):
    sides = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(sides, key=sides.get)


def check_pins(block):
    die = box_of(block, block.getDieArea())
    macros = macros_by_name(block)
    expected = [(r"bus_in\[", "west"), (r"bus_out\[", "east"), (r"rd_|clk$|rst_n$", "north"),
                (r"wr_|node_|cfg_|scan_|sens_", "south")]
    pins = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = pin_of(block, bterm)
        if not check(pin, f"port {name} has no pin"):
            continue
        pins[name] = pin
        side = next((s for pattern, s in expected if re.match(pattern, name)), None)
        check(side is not None, f"port {name} has no side assigned")
        check(side is None or edge_of(die, pin[1]) == side, f"port {name} is on the {edge_of(die, pin[1])} edge")

    middle = (die[1] + die[3]) / 2
    blocked = [box_of(block, inst.getBBox()) for inst in macros.values()]
    for bus, side in (("bus_in", "west"), ("bus_out", "east")):
        bits = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), p) for n, p in pins.items()
                      if n.startswith(bus + "["))
        ys = [(p[1][1] + p[1][3]) / 2 for _, p in bits]
        check(ys == sorted(ys), f"{bus} pins are not in bit order")
        check(ys and max(ys) - min(ys) <= BUS_BAND + 1 and abs((max(ys) + min(ys)) / 2 - middle) < 2,
              f"{bus} pins are not in a {BUS_BAND} um band at mid height")
        for bit, (layer, box) in bits:
            against = any(b[1] - 2.16 <= box[1] <= b[3] + 2.16 and
                          (b[0] - die[0] < 8 if side == "west" else die[2] - b[2] < 8) for b in blocked)
            check(not (against and layer in ("M1", "M2", "M3", "M4")),
                  f"{bus}[{bit}] is on {layer} against a macro on the {side} edge")

    def span(prefix):
        xs = [(p[1][0] + p[1][2]) / 2 for n, p in pins.items() if re.match(prefix, n)]
        return min(xs), max(xs)

    pnode = [box_of(block, macros[f"u_refit.u_pnode_bank{b}.u_macro"].getBBox()) for b in (0, 1)]
    stage = [box_of(block, macros[f"u_writer.u_stage_bank{b}.u_macro"].getBBox()) for b in (0, 1)]
    node_span, write_span, middle_span = span("node_"), span("wr_"), span("cfg_|scan_|sens_")
    check(pnode[0][0] - 1 <= node_span[0] and node_span[1] <= pnode[1][2] + 1,
          f"node_ pins {node_span} are not under the partial nodes")
    check(stage[0][0] - 12 <= write_span[0] and write_span[1] <= stage[1][2] + 1,
          f"wr_ pins {write_span} are not under the output staging")
    check(node_span[1] < middle_span[0] and middle_span[1] < write_span[0],
          f"cfg_, scan_ and sens_ pins {middle_span} are not between node_ and wr_")
    print(f"pins: {len(pins)} signal ports on their edges")


# LAYERS

def check_layers(block):
    text = open(os.path.join(ROOT, "flow", "pnr_setup.tcl")).read()
    with open(os.path.join(ROOT, "signoff", "rfu.limits.toml"), "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    tech = block.getDb().getTech()

    def level(name):
        layer = tech.findLayer(name)
        return layer.getRoutingLevel() if layer else None

    for setting in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set {setting} (M\d)-(M\d)\s*$", text, re.M)
        if check(match, f"flow setting {setting} not found"):
            low, high = match.groups()
            check(level(low) >= 1 and level(high) <= level(routing["top_layer"]),
                  f"{setting} {low}-{high} leaves M1 to {routing['top_layer']}")

    # A stack's landing pad (the grid's M3 pads under split V3 cuts, 0.018 by
    # 0.038 um) is drawn as a STRIPE shape but is no strap: a STRIPE shape is
    # counted as a pad when its longer side is at most PAD_MAX_UM, and pads
    # are allowed only on the stack layers M3 to M7.
    PAD_MAX_UM = 0.1
    pad_max = round(PAD_MAX_UM * block.getDbUnitsPerMicron())
    strap_layers = set()
    pads = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                kind = shape.getWireShapeType()
                if kind == "STRIPE" and max(shape.getDX(), shape.getDY()) <= pad_max:
                    pads[layer] = pads.get(layer, 0) + 1
                    continue
                strap_layers.add((layer, kind))
    straps = {layer for layer, kind in strap_layers if kind == "STRIPE"}
    rails = {layer for layer, kind in strap_layers if kind == "FOLLOWPIN"}
    top = routing["top_supply_layer"]
    check(straps == {"M8", top}, f"power straps on {sorted(straps)}, not M8 and {top}")
    check(rails <= {"M1", "M2"}, f"rails on {sorted(rails)}")
    stack_layers = {f"M{k}" for k in range(3, 8)}
    check(set(pads) <= stack_layers, f"stack pads on {sorted(set(pads) - stack_layers)}, outside M3 to M7")
    print(f"layers: straps {sorted(straps)}, rails {sorted(rails)}, "
          f"stack pads {dict(sorted(pads.items()))}")


# SCAN

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port", bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return "inst", iterm.getInst()
    return None, None


def through_buffers(net):
    """The driver of a net, looking back through buffers and inverters."""
    for _ in range(10):
        kind, source = driver(net)
        if kind != "inst" or not re.match(r"(BUF|INV|HB)", source.getMaster().getName()):
            return kind, source
        net = source.findITerm("A").getNet()
    return None, None


def buffered_loads(net):
    """Every load and port of a net, looking forward through buffers."""
    loads, ports, pending = [], [], [net]
    while pending:
        net = pending.pop()
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(20):
        kind, source = driver(net)
        if kind == "port":
            return source
        if kind != "inst":
            return None
        name = source.getMaster().getName()
        pin = "CLK" if name.startswith("ICG") else "A"
        if not re.match(r"(ICG|BUF|HB)", name):
            return None
        net = source.findITerm(pin).getNet()
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
                   and inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    check(not plain_flops, f"{len(plain_flops)} registers without scan, such as {[i.getName() for i in plain_flops[:3]]}")
    domain = {flop.getName(): clock_of(flop) for flop in flops}

    def first_stage(flop):
        kind, source = through_buffers(flop.findITerm("D").getNet())
        if kind == "port":
            asynchronous = source in ASYNCHRONOUS_PORTS
        elif kind == "inst" and source.getName() in domain:
            asynchronous = domain[source.getName()] != domain[flop.getName()]
        else:
            return False
        return asynchronous

    seen = set()
    chains = 0
    for index in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check(port and port.getNet(), f"scan_in[{index}] is not connected"):
            continue
        net = port.getNet()
        members = []
        ports = []
        while net is not None:
            loads, ports = buffered_loads(net)
            scan_loads = [i for i in loads if i.getMTerm().getName() == "SI"]
            if len(scan_loads) != 1:
                check(not scan_loads, f"chain {index} forks after {len(members)} flops")
                break
            flop = scan_loads[0].getInst()
            if flop.getName() in seen:
                failures.append(f"chain {index} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        check(f"scan_out[{index}]" in ports, f"chain {index} does not end at scan_out[{index}]")
        clocks = {domain[f.getName()] for f in members}
        wanted = "clk" if index < CORE_CHAINS else "sens_clk"
        check(clocks == {wanted}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted}")
        if members:
            check(not first_stage(members[-1]), f"chain {index} ends on synchroniser stage {members[-1].getName()}")
        chains += bool(members)
        print(f"chain {index}: {len(members)} flops on {wanted}")
    check(chains == CORE_CHAINS + 1, f"{chains} chains, not {CORE_CHAINS + 1}")
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops on no chain")

    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("SE").getNet()
            kind, source = through_buffers(net) if net else (None, None)
            check(kind == "port" and source == "scan_en", f"clock gate {inst.getName()} SE is not on scan_en")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    placed_path = sys.argv[1]
    floorplan_path = sys.argv[2] if len(sys.argv) == 3 else \
        os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
    _, floorplan = load(floorplan_path)
    _, placed = load(placed_path)
    check_outline(floorplan)
    check_sensor(placed)
    check_macros(placed)
    check_pins(placed)
    check_layers(placed)
    check_scan(placed)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
