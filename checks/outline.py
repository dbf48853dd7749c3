#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

# The core is snapped to the macro grid, so neither target is met exactly.
UTILISATION_PERCENT = 52.0
UTILISATION_TOLERANCE = 1.0
ASPECT = 1.6
# The die ratio, which chip integration sees, must round to 1.600.
ASPECT_TOLERANCE = 0.0005
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    print("OUTLINE FAIL: " + message)
    sys.exit(1)


try:
    from openroad import Design, Tech
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


# LAYOUT
# A DEF keeps no core area, and its rows stop short of the macros that lie
# flush with the core edges, so only a database is read.
def read_layout(path):
    if not path.endswith(".odb"):
        fail("give the layout as an .odb, not " + path)
    if not os.path.isfile(path):
        fail("missing " + path)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    if design.getBlock() is None:
        fail("no design in " + path)
    return tech, design


# SYNTHESISED NETLIST

def netlist_masters(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail("%s is not a flat netlist of one module" % path)
    counts = {}
    for master, _ in INSTANCE.findall(text):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        fail("no instance in " + path)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Outline ratio and starting utilisation of the rfu layout.")
    parser.add_argument("layout", help="final database (.odb)")
    parser.add_argument("netlist", help="synthesised netlist, whose cell and macro area sized the core")
    arguments = parser.parse_args()

    # The Tech and Design objects must outlive every query on the database.
    tech, design = read_layout(arguments.layout)
    db, block = tech.getDB(), design.getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_width, core_height = core.dx() * to_um, core.dy() * to_um
    die_width, die_height = die.dx() * to_um, die.dy() * to_um
    if core_width <= 0 or core_height <= 0:
        fail("no core area in " + arguments.layout)

    # AREA OF THE SYNTHESISED NETLIST
    area = 0.0
    cells = 0
    for name, count in netlist_masters(arguments.netlist).items():
        master = db.findMaster(name)
        if master is None:
            fail("%s has no LEF view in the layout's libraries" % name)
        area += count * master.getWidth() * master.getHeight() * to_um * to_um
        cells += count
    utilisation = 100.0 * area / (core_width * core_height)

    # REPORT
    failures = []
    print("die  %.3f x %.3f um, ratio %.4f" % (die_width, die_height, die_width / die_height))
    print("core %.3f x %.3f um, ratio %.4f" % (core_width, core_height, core_width / core_height))
    print("synthesised netlist: %d instances, %.1f um2, %.2f%% of the core" % (cells, area, utilisation))
    if abs(die_width / die_height - ASPECT) > ASPECT_TOLERANCE:
        failures.append("die ratio %.4f is not %.3f" % (die_width / die_height, ASPECT))
    if abs(utilisation - UTILISATION_PERCENT) > UTILISATION_TOLERANCE:
        failures.append("starting utilisation %.2f%% is not %.0f%% +- %.0f" %
                        (utilisation, UTILISATION_PERCENT, UTILISATION_TOLERANCE))

    # VERDICT
    if failures:
        fail("; ".join(failures))
    print("OUTLINE PASS: die ratio %.4f with the long edges north and south, starting utilisation %.2f%%" %
          (die_width / die_height, utilisation))


if __name__ == "__main__":
    main()
