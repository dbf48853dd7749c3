#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = [
    "views/models/fakeram_256x128.v",
    "views/models/fakeram7_256x32.v",
    "views/models/fakeregfile_128x64.v",
    "views/models/fakeram7_64x256.v",
    "views/models/td_sensor.sv",
]


def fail(message):
    print("RATE FAIL: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="The bench's rate run: one block in eight split, every block coarsened, write back-pressure.")
    parser.add_argument("--build", default="build/checks/rate")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)
    with open("design.json") as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    bench = design["bench"]

    # The behavioural sensor model replaces the macro's port list.
    sources = [path for path in design["files"] if os.path.basename(path) != "td_sensor.sv"]
    sources = MACRO_MODELS + sources + bench["files"]
    for path in sources:
        if not os.path.isfile(path):
            fail("missing source %s" % path)

    # BUILD
    os.makedirs(arguments.build, exist_ok=True)
    objects = os.path.join(arguments.build, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", bench["top"], "--Mdir", objects, "-o", "bench",
               "-j", str(arguments.threads)] + sources
    log_path = os.path.join(arguments.build, "build.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("verilator timed out after %d s" % arguments.timeout)
    if result.returncode != 0:
        fail("verilator exited with %d, see %s" % (result.returncode, log_path))

    # RUN
    run_path = os.path.join(arguments.build, "run.log")
    try:
        result = subprocess.run([os.path.join(objects, "bench"), "+test=rate", "+period_ns=%g" % period_ns],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("the rate run timed out after %d s" % arguments.timeout)
    with open(run_path, "w") as log:
        log.write(result.stdout)
    # Verilator closes with its own statistics lines, which begin with a dash.
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith(("FIGURE", "BENCH FAIL")) or "held" in line:
            print(line)
    if not lines:
        fail("the rate run printed nothing, see %s" % run_path)
    if result.returncode != 0 or lines[-1].strip() != "BENCH PASS" \
            or any(line.startswith("BENCH FAIL") for line in lines):
        fail("the rate run did not pass (exit %d, last line '%s'), see %s"
             % (result.returncode, lines[-1].strip(), run_path))
    print("RATE PASS")


if __name__ == "__main__":
    main()
