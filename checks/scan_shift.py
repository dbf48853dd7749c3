#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
OWN_CELLS = "checks/scan_shift_cells.v"
MACRO_MODELS = [
    "views/models/fakeram_256x128.v",
    "views/models/fakeram7_256x32.v",
    "views/models/fakeregfile_128x64.v",
    "views/models/fakeram7_64x256.v",
    "views/models/td_sensor.sv",
]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
DRIVEN_PORTS = ("clk", "sens_clk", "rst_n", "sens_rst_n", "scan_en", "scan_in", "scan_out")
PERIODIC_BITS = 64


def fail(message):
    print("SCAN-SHIFT FAIL: " + message)
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


# NETLIST
# Instances keep their scalar connections only. Concatenations appear on the
# macros, which the trace never enters.

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for escaped, name, number, symbol in TOKEN.findall(text):
        if escaped:
            yield "id", escaped
        elif name:
            yield "id", name
        elif number:
            yield "num", number
        else:
            yield "sym", symbol


class Netlist:
    def __init__(self):
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.assigns = []      # (target net, source net)


def read_netlist(path, top):
    tokens = list(tokens_of(read_text(path)))
    netlist = None
    position = 0

    def statement_end(start):
        end = start
        while tokens[end] != ("sym", ";"):
            end += 1
        return end

    def net_at(index):
        # A bit select of a plain name is a bus bit, any other form is kept whole.
        kind, value = tokens[index]
        if kind != "id":
            return None, index + 1
        if tokens[index + 1] == ("sym", "[") and tokens[index + 2][0] == "num" and tokens[index + 3] == ("sym", "]"):
            return "%s[%s]" % (value, tokens[index + 2][1]), index + 4
        return value, index + 1

    while position < len(tokens):
        if tokens[position] == ("id", "module") and tokens[position + 1] == ("id", top):
            netlist = Netlist()
            position = statement_end(position) + 1
            break
        position += 1
    if netlist is None:
        fail("%s holds no module %s" % (path, top))

    while position < len(tokens):
        kind, word = tokens[position]
        if word == "endmodule":
            return netlist
        end = statement_end(position)

        if word in ("input", "output", "inout"):
            index = position + 1
            msb = lsb = None
            if tokens[index] == ("sym", "["):
                msb, lsb = int(tokens[index + 1][1]), int(tokens[index + 3][1])
                index += 5
            for item_kind, name in tokens[index:end]:
                if item_kind == "id":
                    netlist.ports[name] = (word, msb, lsb)

        elif word == "assign":
            target, index = net_at(position + 1)
            source, after = net_at(index + 1) if tokens[index] == ("sym", "=") else (None, index)
            if target is None or source is None or after != end:
                fail("unsupported assign to %s in %s" % (target, path))
            netlist.assigns.append((target, source))

        elif word in ("wire", "supply0", "supply1", "tri"):
            pass

        elif kind == "id" and tokens[position + 1][0] == "id" and tokens[position + 2] == ("sym", "("):
            master, instance = word, tokens[position + 1][1]
            connections = {}
            index = position + 3
            while index < end:
                if tokens[index] == ("sym", ".") and tokens[index + 2] == ("sym", "("):
                    pin = tokens[index + 1][1]
                    net, after = net_at(index + 3)
                    if net is not None and tokens[after] == ("sym", ")"):
                        connections[pin] = net
                    index += 3
                else:
                    index += 1
            netlist.cells[instance] = master
            netlist.pins[instance] = connections

        elif kind == "id":
            fail("unsupported statement '%s' in %s" % (word, path))
        position = end + 1
    fail("module %s in %s has no endmodule" % (top, path))


# CELL MODELS

def liberty_expression(text, cell):
    # Liberty negation, AND and OR map to Verilog operators. A form left over,
    # such as a postfix quote or AND by juxtaposition, makes the result invalid.
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", expression):
        fail("cannot convert Liberty function '%s' of %s" % (text, cell))
    return " ".join(expression.split())


def evaluate(expression, values, cell):
    # Verilog's ~ & ^ | have the same precedence in Python, and bit 0 of the
    # result is the Verilog value.
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    try:
        return eval(expression, {"__builtins__": {}}, {name: values.get(name, 0) for name in names}) & 1
    except SyntaxError:
        fail("cannot evaluate function '%s' of %s" % (expression, cell))


def liberty_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return text[start:]


def flop_from_liberty(cell, library_text):
    found = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), library_text)
    if not found:
        return None
    body = liberty_group(library_text, found.start())
    flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    if not flop:
        return None
    state, inverse, settings = flop.groups()
    if re.search(r"\b(clear|preset)\b", settings):
        fail("%s has an asynchronous clear or preset, which this check does not model" % cell)
    clock = re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", settings)
    next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", settings)
    if not clock or not next_state or not re.fullmatch(r"\s*\w+\s*", clock.group(1)):
        fail("%s has a flop group that this check does not model" % cell)

    inputs, outputs = [], {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = liberty_group(body, pin.start())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
        if direction and direction.group(1) == "input":
            inputs.append(pin.group(1))
        elif direction and direction.group(1) == "output":
            if not function:
                fail("output %s of %s has no function" % (pin.group(1), cell))
            outputs[pin.group(1)] = liberty_expression(function.group(1), cell)

    next_expression = liberty_expression(next_state.group(1), cell)
    lines = ["module %s (%s);" % (cell, ", ".join(list(outputs) + inputs))]
    lines += ["  output %s;" % name for name in outputs]
    lines += ["  input %s;" % name for name in inputs]
    lines.append("  reg %s;" % state)
    lines.append("  wire %s = ~%s;" % (inverse, state))
    lines.append("  always @(posedge %s) %s <= %s;" % (clock.group(1).strip(), state, next_expression))
    lines += ["  assign %s = %s;" % (name, function) for name, function in outputs.items()]
    lines.append("endmodule")

    # Shift polarity of each output of a scan flop: the value it takes after an
    # edge with scan enable set and scan input 1, holding D at 0 and 1.
    polarity = {}
    for name, function in outputs.items() if {"SE", "SI"} <= set(inputs) else ():
        seen = set()
        for data in (0, 1):
            values = {"SE": 1, "SI": 1, "D": data}
            values[state] = evaluate(next_expression, values, cell)
            values[inverse] = 1 - values[state]
            seen.add(evaluate(function, values, cell))
        if len(seen) != 1:
            fail("output %s of %s depends on D in shift" % (name, cell))
        polarity[name] = 1 - seen.pop()
    return "\n".join(lines) + "\n", {"outputs": set(outputs), "inputs": set(inputs), "polarity": polarity, "flop": True}


def kit_modules(paths):
    modules = {}
    body = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.S | re.M)
    for path in paths:
        for found in body.finditer(read_text(path)):
            modules[found.group(1)] = found.group(0)
    return modules


def port_directions(module_text):
    directions = {}
    for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", module_text):
        for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", names)):
            if name not in ("reg", "wire", "logic"):
                directions[name] = direction
    return directions


def build_cell_models(netlist, build):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.environ.get("FLOW_HOME") or not os.path.isdir(platform):
        fail("FLOW_HOME is not set to a flow with the ASAP7 platform")
    model_dir = os.path.join(platform, "verilog", "stdcell")
    library_dir = os.path.join(platform, "lib", "NLDM")
    combinational = [path for group in ("AO", "INVBUF", "OA", "SIMPLE")
                     for path in glob.glob(os.path.join(model_dir, "asap7sc7p5t_%s_RVT_*.v" % group))]
    combinational.append(os.path.join(model_dir, "empty.v"))
    for path in combinational:
        if not os.path.isfile(path):
            fail("missing " + path)
    kit = kit_modules(combinational)
    own = kit_modules([OWN_CELLS])

    # Under Verilator the kit's flop and clock gate primitives let a flop on a
    # gated clock see its neighbour's new value in the same edge. Flops are
    # therefore written from the Liberty with nonblocking updates, and the
    # clock gate model is our own.
    # The kit ships Verilog of the RVT cells only. Other flavours are the same
    # logic, so their modules are copied from the RVT text under the flavour's name.
    libraries = {}
    text = ["`timescale 1ns/10ps\n"]
    info = {}
    missing = []
    for master in sorted(set(netlist.cells.values())):
        found = CELL_NAME.match(master)
        if not found:
            continue
        base, flavour = found.groups()
        reference = base + "_ASAP7_75t_R"
        if flavour not in libraries:
            pattern = os.path.join(library_dir, "asap7sc7p5t_SEQ_%s_TT_nldm_*.lib*" % FLAVOURS[flavour])
            paths = sorted(glob.glob(pattern))
            if not paths:
                fail("no Liberty matches " + pattern)
            libraries[flavour] = read_text(paths[0])
        flop = flop_from_liberty(master, libraries[flavour])
        if flop:
            module, info[master] = flop
            text.append(module)
            continue
        source = own.get(reference) or kit.get(reference)
        if source is None:
            missing.append(master)
            continue
        module = source.replace(reference, master, 1)
        directions = port_directions(module)
        info[master] = {"outputs": {name for name, kind in directions.items() if kind == "output"},
                        "inputs": {name for name, kind in directions.items() if kind == "input"},
                        "polarity": {}, "flop": False}
        text.append(module + "\n")
    if missing:
        fail("no model for %d cells: %s" % (len(missing), " ".join(missing[:8])))

    path = os.path.join(build, "scan_shift_cells_run.v")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return path, info


# CHAIN TRACE

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.polarity = 0
        self.domains = set()
        self.error = None


def trace_chains(netlist, info, count):
    loads = {}
    drivers = {}
    for instance, master in netlist.cells.items():
        cell = info.get(master)
        for pin, net in netlist.pins[instance].items():
            if cell and pin in cell["outputs"]:
                drivers[net] = (instance, pin)
            elif cell is None or pin in cell["inputs"]:
                loads.setdefault(net, []).append((instance, pin))
    for target, source in netlist.assigns:
        loads.setdefault(source, []).append((None, target))
        drivers[target] = (None, source)

    def is_scan_flop(instance):
        cell = info.get(netlist.cells[instance])
        return bool(cell and cell["polarity"] and "SI" in cell["inputs"])

    def ends_of(net):
        # Buffers, inverters and assigns pass the chain on. Functional loads
        # of the same nets are ignored.
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current) or current == "scan_out":
                reached.append(("port", current, inverted))
            for instance, pin in loads.get(current, []):
                if instance is None:
                    pending.append((pin, inverted))
                    continue
                master = netlist.cells[instance]
                outputs = info[master]["outputs"] if master in info else set()
                if pin == "SI" and is_scan_flop(instance):
                    reached.append(("flop", instance, inverted))
                elif len(outputs) == 1 and (BUFFER.match(master) or INVERTER.match(master)):
                    output_net = netlist.pins[instance].get(next(iter(outputs)))
                    if output_net:
                        pending.append((output_net, inverted ^ (1 if INVERTER.match(master) else 0)))
        return reached

    def clock_root(instance):
        net = netlist.pins[instance].get("CLK")
        inverted = 0
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in netlist.ports and netlist.ports[net][0] == "input":
                return "~" + net if inverted else net
            driver = drivers.get(net)
            if driver is None:
                return "undriven " + net
            source, pin = driver
            if source is None:
                net = pin
                continue
            master = netlist.cells[source]
            if master.startswith("ICG"):
                net = netlist.pins[source].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = netlist.pins[source].get("A")
                inverted ^= 1 if INVERTER.match(master) else 0
            else:
                return "%s %s" % (master, source)
        return "no port"

    chains = []
    on_chain = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = "scan_in[%d]" % index
        if net not in loads:
            chain.error = "scan_in[%d] has no load" % index
            continue
        while chain.error is None:
            reached = ends_of(net)
            if not reached:
                place = "scan_in[%d]" % index if not chain.flops else "the output of " + chain.flops[-1]
                chain.error = "%s reaches no scan input or scan_out after %d flops" % (place, len(chain.flops))
                break
            if len(reached) > 1:
                names = ", ".join(name for _, name, _ in reached[:4])
                chain.error = "chain forks after %d flops to %s" % (len(chain.flops), names)
                break
            kind, name, inverted = reached[0]
            chain.polarity ^= inverted
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    chain.error = "ends at %s instead of scan_out[%d]" % (name, index)
                break
            if name in on_chain:
                chain.error = "%s is already on chain %d" % (name, on_chain[name])
                break
            on_chain[name] = index
            chain.flops.append(name)
            chain.domains.add(clock_root(name))
            cell = info[netlist.cells[name]]
            outputs = [pin for pin in cell["polarity"] if pin in netlist.pins[name]]
            if len(outputs) != 1:
                chain.error = "%s drives %d outputs" % (name, len(outputs))
                break
            chain.polarity ^= cell["polarity"][outputs[0]]
            net = netlist.pins[name][outputs[0]]
        if chain.error is None and len(chain.domains) != 1:
            chain.error = "flops on more than one clock: %s" % ", ".join(sorted(chain.domains))

    scan_flops = [instance for instance in netlist.cells if is_scan_flop(instance)]
    unchained = sorted(instance for instance in scan_flops if instance not in on_chain)
    plain = sorted(instance for instance, master in netlist.cells.items()
                   if master in info and info[master]["flop"] and not is_scan_flop(instance))
    return chains, len(scan_flops), unchained, plain


# BENCH

def write_instance(netlist, top, build):
    lines = ["  %s dut (" % top]
    connections = []
    for name, (direction, msb, lsb) in sorted(netlist.ports.items()):
        if name in DRIVEN_PORTS:
            connections.append("    .%s(%s)" % (name, name))
        elif direction == "input":
            connections.append("    .%s('0)" % name)
        else:
            connections.append("    .%s()" % name)
    for name in DRIVEN_PORTS:
        if name not in netlist.ports:
            fail("the netlist has no port %s" % name)
    lines.append(",\n".join(connections))
    lines.append("  );\n")
    with open(os.path.join(build, "scan_shift_dut.svh"), "w") as handle:
        handle.write("\n".join(lines))


def run(command, log, timeout, what):
    # The tool runs in a session of its own, so that a time-out also stops the
    # make and compiler processes that Verilator starts.
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail("%s cannot start (%s)" % (what, error.strerror))
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail("%s timed out after %d s" % (what, timeout))
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if process.returncode != 0:
        errors = [line for line in output.splitlines() if "error" in line.lower()] or output.splitlines()
        print("\n".join(errors[:20]))
        fail("%s exited with %d, see %s" % (what, process.returncode, log))
    return output, time.time() - started


# RESPONSE

def stream_delay(stimulus, response, lowest):
    # Earliest delay and polarity at which the response repeats the stimulus
    # over every cycle from that delay on, or None.
    cycles = len(response)
    for delay in range(0, cycles - lowest):
        polarity = response[delay] ^ stimulus[0]
        if all(response[cycle] ^ stimulus[cycle - delay] == polarity for cycle in range(delay, cycles)):
            return delay, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist with Verilator.")
    parser.add_argument("netlist", help="gate-level Verilog of the placed or final design")
    parser.add_argument("--top", default="rfu", help="top module of the netlist")
    parser.add_argument("--chains", type=int, default=17, help="chains the design must have")
    parser.add_argument("--margin", type=int, default=512, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=3, help="Verilator and C++ compile jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()
    netlist_path = os.path.abspath(arguments.netlist)
    os.chdir(ROOT)
    started = time.time()

    # TOOLS AND FILES
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    for path in [netlist_path, BENCH, OWN_CELLS] + MACRO_MODELS:
        if not os.path.isfile(path):
            fail("missing " + path)
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # TRACE
    netlist = read_netlist(netlist_path, arguments.top)
    cells_path, info = build_cell_models(netlist, build)
    macros = set()
    for path in MACRO_MODELS:
        macros |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), re.M))
    unknown = sorted(set(netlist.cells.values()) - set(info) - macros)
    if unknown:
        fail("no model for %s" % " ".join(unknown[:8]))
    widths = set()
    for name in ("scan_in", "scan_out"):
        if name not in netlist.ports:
            fail("the netlist has no port " + name)
        _, msb, lsb = netlist.ports[name]
        if msb is not None and min(msb, lsb) != 0:
            fail("%s does not start at bit 0" % name)
        widths.add(1 if msb is None else max(msb, lsb) + 1)
    if len(widths) != 1:
        fail("scan_in and scan_out differ in width")
    present = widths.pop()
    chains, scan_flop_count, unchained, plain = trace_chains(netlist, info, present)
    traced = time.time() - started
    print("netlist %s: %d cells, %d scan flops, traced in %.0f s" % (arguments.netlist, len(netlist.cells), scan_flop_count, traced))

    # STIMULUS
    # Each chain gets 0011 repeated, then random bits of its own.
    longest = max([len(chain.flops) for chain in chains] + [0])
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    width = len(chains)
    stimulus = [[(cycle // 2) % 2 if cycle < PERIODIC_BITS else generator.getrandbits(1) for cycle in range(cycles)]
                for _ in range(width)]
    stimulus_path = os.path.join(build, "stimulus.hex")
    response_path = os.path.join(build, "response.hex")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("%x\n" % sum(stimulus[index][cycle] << index for index in range(width)))
    if os.path.exists(response_path):
        os.remove(response_path)
    write_instance(netlist, arguments.top, build)

    # BUILD
    # Lint and style warnings are off, since the kit models and the netlist
    # raise thousands of them (ignored specify blocks, unused timing wires).
    binary = os.path.join(build, "obj_dir", "scan_shift_sim")
    command = ["verilator", "--binary", "--top-module", BENCH_TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTITOP", "--timescale", "1ns/10ps",
               "--threads", "1", "-j", str(arguments.threads), "-O1", "-CFLAGS", "-O0",
               "-GCHAINS=%d" % width, "-GCYCLES=%d" % cycles, "-I" + build,
               "--Mdir", os.path.join(build, "obj_dir"), "-o", "scan_shift_sim",
               BENCH, cells_path] + MACRO_MODELS + [netlist_path]
    _, build_seconds = run(command, os.path.join(build, "build.log"), arguments.timeout, "verilator")
    if not os.path.isfile(binary):
        fail("verilator wrote no " + binary)

    # SIMULATE
    output, simulate_seconds = run([binary, "+stimulus=" + stimulus_path, "+response=" + response_path],
                                   os.path.join(build, "simulate.log"), arguments.timeout, "simulation")
    if "SCAN-SHIFT-BENCH DONE" not in output or not os.path.isfile(response_path):
        fail("the bench did not finish, see " + os.path.join(build, "simulate.log"))
    words = [line.strip() for line in read_text(response_path).splitlines() if line.strip() and not line.startswith("//")]
    if len(words) != cycles or not all(re.fullmatch(r"[0-9a-fA-F]+", word) for word in words):
        fail("the response holds %d readable cycles, expected %d" % (len(words), cycles))
    response = [[(int(word, 16) >> index) & 1 for word in words] for index in range(width)]

    # VERDICT
    passed = 0
    for chain in chains:
        length = len(chain.flops)
        domain = next(iter(chain.domains)) if len(chain.domains) == 1 else "-"
        sense = "inverting" if chain.polarity else "non-inverting"
        seen = stream_delay(stimulus[chain.index], response[chain.index], PERIODIC_BITS)
        if seen is None:
            seen_text = "no delay repeats the pattern"
        else:
            seen_text = "pattern seen after %d cycles, %s" % (seen[0], "inverted" if seen[1] else "not inverted")
        if chain.error:
            verdict = "FAIL (%s; %s)" % (chain.error, seen_text)
        elif seen != (length, chain.polarity):
            verdict = "FAIL (traced %d flops, %s; %s)" % (length, sense, seen_text)
        else:
            verdict = "PASS (%d bits compared)" % (cycles - length)
            passed += 1
        print("chain %2d  scan_in[%d] to scan_out[%d]  %-8s  %5d flops  %-13s  %s" % (
            chain.index, chain.index, chain.index, domain, length, sense, verdict))
    failures = len(chains) - passed
    for index in range(present, arguments.chains):
        failures += 1
        print("chain %2d  missing  FAIL (no scan_in[%d] or scan_out[%d] port)" % (index, index, index))
    if present > arguments.chains:
        failures += 1
        print("%d chains in the netlist, %d expected  FAIL" % (present, arguments.chains))
    if unchained:
        failures += 1
        print("scan flops on no chain: %d, e.g. %s  FAIL" % (len(unchained), " ".join(unchained[:4])))
    if plain:
        failures += 1
        print("flops without a scan input: %d, e.g. %s  FAIL" % (len(plain), " ".join(plain[:4])))

    summary = "%d of %d chains pass, %d of %d scan flops on chains, %d cycles; trace %.0f s, build %.0f s, simulation %.0f s" % (
        passed, arguments.chains,
        sum(len(chain.flops) for chain in chains), scan_flop_count, cycles,
        traced, build_seconds, simulate_seconds)
    if failures:
        print("SCAN-SHIFT FAIL: " + summary)
        sys.exit(1)
    print("SCAN-SHIFT PASS: " + summary)


if __name__ == "__main__":
    main()
