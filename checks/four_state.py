#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "checks/four_state_tb.sv"
BENCH_TOP = "four_state_tb"
MACRO_MODELS = [
    "views/models/fakeram_256x128.v",
    "views/models/fakeram7_256x32.v",
    "views/models/fakeregfile_128x64.v",
    "views/models/fakeram7_64x256.v",
    "views/models/td_sensor.sv",
]
CELL_SUFFIX = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL|SRAM)\b")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)


def fail(message):
    print("FOUR-STATE FAIL: " + message)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def modules_in(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    return set(MODULE_NAME.findall(text))


# SOURCE LISTS

def rtl_files(design, all_rtl):
    if all_rtl:
        files = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
        packages = [path for path in files if path.endswith("_pkg.sv")]
        files = packages + [path for path in files if path not in packages]
        print("note: sources are every file in rtl/, packages first, not the list in design.json")
        return files
    return list(design.get("files", []))


def cell_models(netlist, build):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        fail("no ASAP7 cell models in " + model_dir)

    # empty.v holds the physical-only cells. dff.v is left out because it
    # redefines flip-flops that the SEQ models already hold.
    physical = os.path.join(model_dir, "empty.v")
    if not os.path.isfile(physical):
        fail("missing " + physical)
    models.append(physical)

    # The kit ships models of the RVT cells only. Other flavours are the same
    # logic, so their modules are copied from the RVT text under the flavour's name.
    used = {}
    for base, flavour in CELL_SUFFIX.findall(read_text(netlist)):
        used.setdefault(flavour, set()).add(base)
    body = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
    available = {}
    for path in models:
        for match in body.finditer(read_text(path)):
            available[match.group(1)] = match.group(0)
    for flavour, bases in sorted(used.items()):
        missing = sorted(base for base in bases if base not in available)
        if missing:
            fail("no model for %d cells, e.g. %s_ASAP7_75t_%s" % (len(missing), missing[0], flavour))
        if flavour == "R":
            continue
        path = os.path.join(build, "cells_%s.v" % flavour)
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/10ps\n")
            for base in sorted(bases):
                text = available[base].replace(base + "_ASAP7_75t_R", base + "_ASAP7_75t_" + flavour, 1)
                handle.write(text + "\n\n")
        models.append(path)
    return models


# RTL CONVERSION
# Icarus Verilog cannot elaborate functions whose arguments are unpacked
# arrays, which the encoder's fit test uses. The RTL is therefore elaborated
# by Yosys (read_slang, then proc, which turns each process into registers and
# multiplexers, and nothing else) and written out as plain Verilog, which
# Icarus then simulates with the behavioural macro models. Yosys writes a
# two-way multiplexer as ?:, which gives an unknown output where its select
# is unknown and its inputs differ, where an if statement in the source would
# take its else branch.

def convert_rtl(sources, top, build, timeout):
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    converted = os.path.join(build, "rfu_converted.v")
    if os.path.exists(converted):
        os.remove(converted)
    script = []
    for path in MACRO_MODELS:
        script.append("read_verilog %s-lib %s" % ("-sv " if path.endswith(".sv") else "", path))
    script.append("read_slang --top %s %s" % (top, " ".join(sources)))
    script.append("proc")
    script.append("opt_clean")
    script.append("write_verilog -noattr %s" % converted)
    script_path = os.path.join(build, "convert.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    print("convert: Yosys read_slang, proc, write_verilog")
    try:
        result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        fail("yosys timed out after %d s" % timeout)
    with open(os.path.join(build, "convert.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(converted) or os.path.getsize(converted) == 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail("yosys exited with %d and wrote no %s" % (result.returncode, converted))
    if top not in modules_in(converted):
        fail("the converted RTL defines no module %s" % top)
    return converted


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of rfu with Icarus Verilog.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="simulate this gate-level netlist with the ASAP7 cell models instead of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="LISTED=SUBSTITUTE",
                        help="compile SUBSTITUTE in place of the listed file LISTED")
    parser.add_argument("--all-rtl", action="store_true",
                        help="compile every rtl/*.sv, packages first, instead of the list in design.json")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after rst_n is released")
    parser.add_argument("--build", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # TOOLS
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(tool + " is not installed")

    # DESIGN FILES
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (arguments.design, error))
    top = design.get("top", "rfu")
    os.makedirs(arguments.build, exist_ok=True)

    if arguments.netlist:
        sources = [arguments.netlist]
        label = "netlist " + arguments.netlist
    else:
        sources = rtl_files(design, arguments.all_rtl)
        label = "RTL from " + ("rtl/*.sv" if arguments.all_rtl else arguments.design)

    substitutes = {}
    for item in arguments.replace:
        listed, _, substitute = item.partition("=")
        if not substitute or listed not in sources:
            fail("--replace %s names no listed file" % item)
        substitutes[listed] = substitute
        print("note: %s replaces %s" % (substitute, listed))
    sources = [substitutes.get(path, path) for path in sources]
    for path in sources + MACRO_MODELS + [BENCH]:
        if not os.path.isfile(path):
            fail("missing " + path)

    # The RTL keeps port-only stubs of the macros for synthesis, and the
    # behavioural models replace them here.
    modeled = set()
    for path in MACRO_MODELS:
        modeled |= modules_in(path)
    kept = []
    for path in sources:
        names = modules_in(path)
        if names and names <= modeled:
            print("note: %s is a macro stub, replaced by its model" % path)
        else:
            kept.append(path)
    sources = kept
    defined = set()
    for path in sources:
        defined |= modules_in(path)
    if top not in defined:
        fail("no source defines the top module %s (sources: %s)" % (top, " ".join(sources) or "none"))

    if arguments.netlist:
        sources = cell_models(arguments.netlist, arguments.build) + sources
    else:
        sources = [convert_rtl(sources, top, arguments.build, arguments.timeout)]

    # COMPILE
    image = os.path.join(arguments.build, "four_state.vvp")
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image, BENCH] + sources + MACRO_MODELS
    print("compile: %s" % label)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out after %d s" % arguments.timeout)
    with open(os.path.join(arguments.build, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        messages = (result.stdout + result.stderr).splitlines()
        errors = [line for line in messages if "error" in line.lower()] or messages
        print("\n".join(errors[:30]))
        fail("iverilog exited with %d, see %s" % (result.returncode, os.path.join(arguments.build, "compile.log")))

    # SIMULATE
    command = ["vvp", "-n", image, "+cycles=%d" % arguments.cycles]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("vvp timed out after %d s" % arguments.timeout)
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.build, "simulate.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + output)

    # VERDICT
    lines = output.splitlines()
    for line in lines:
        if not line.startswith("FOUR-STATE") and "$finish called" not in line:
            print(line)
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    if result.returncode != 0:
        fail("vvp exited with %d" % result.returncode)
    if len(verdicts) != 1:
        fail("the bench printed no verdict")
    if verdicts[0] != "FOUR-STATE PASS":
        print(verdicts[0])
        sys.exit(1)
    print("FOUR-STATE PASS: %s, %d cycles after reset" % (label, arguments.cycles))


if __name__ == "__main__":
    main()
