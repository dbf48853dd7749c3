#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import sys

LIMIT_PERCENT = 1.0
SUPPLY_VOLTS = 0.63
SENSOR_MASTER = "td_sensor"
COLUMNS = ["Instance", "Terminal", "Voltage"]


def fail(message):
    print("SENSOR DROP FAIL: " + message)
    sys.exit(1)


try:
    from openroad import Design, Tech
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not installed")
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])


# SENSOR SUPPLY PINS

def sensor_pins(path):
    if not path.endswith(".odb"):
        fail("give the layout as an .odb, not " + path)
    if not os.path.isfile(path):
        fail("missing " + path)
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        fail("no design in " + path)
    sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == SENSOR_MASTER]
    if len(sensors) != 1:
        fail("%d instances of %s in %s" % (len(sensors), SENSOR_MASTER, path))
    name = sensors[0].getName().replace("\\", "")
    pins = []
    for iterm in sensors[0].getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            fail("%s/%s is on no net" % (name, iterm.getMTerm().getName()))
        pins.append((iterm.getMTerm().getName(), net.getName(), kind))
    if not any(kind == "POWER" for _, _, kind in pins) or not any(kind == "GROUND" for _, _, kind in pins):
        fail("%s lacks a power or a ground pin" % name)
    return name, pins


# VOLTAGES

def pin_voltages(path, instance, pin):
    if not os.path.isfile(path):
        fail("missing " + path)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail("%s has no column %s" % (path, ", ".join(missing)))
        voltages = []
        highest = None
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail("%s line %d: voltage %r" % (path, reader.line_num, row["Voltage"]))
            highest = volts if highest is None else max(highest, volts)
            if row["Instance"].replace("\\", "") == instance and row["Terminal"] == pin:
                voltages.append(volts)
    if not voltages:
        fail("%s has no row for %s/%s" % (path, instance, pin))
    return voltages, highest


def main():
    parser = argparse.ArgumentParser(description="Static drop at the supply pins of the rfu sensor.")
    parser.add_argument("ir", help="the ir folder of a signoff run, holding NET.voltage.csv")
    parser.add_argument("layout", help="the database that the run analysed (.odb)")
    parser.add_argument("--supply", type=float, default=SUPPLY_VOLTS, help="supply at the analysed corner, in volts")
    arguments = parser.parse_args()

    instance, pins = sensor_pins(arguments.layout)
    worst = 0.0
    total = 0.0
    for pin, net, kind in pins:
        voltages, highest = pin_voltages(os.path.join(arguments.ir, net + ".voltage.csv"), instance, pin)

        # A node above the supply means the file was solved for another one.
        if kind == "POWER" and highest > arguments.supply * 1.001:
            fail("%s reaches %.4f V, above the %.3f V supply" % (net, highest, arguments.supply))
        drop = arguments.supply - min(voltages) if kind == "POWER" else max(voltages)
        share = 100.0 * drop / arguments.supply
        print("%s/%s on %s: %.2f mV, %.3f%% of %.3f V" % (instance, pin, net, 1e3 * drop, share, arguments.supply))
        worst = max(worst, share)
        total += share

    # VERDICT
    print("between the sensor's rails: %.3f%%" % total)
    if worst > LIMIT_PERCENT:
        fail("%.3f%% at a sensor supply pin, limit %.1f%%" % (worst, LIMIT_PERCENT))
    print("SENSOR DROP PASS: %.3f%% at worst, limit %.1f%%" % (worst, LIMIT_PERCENT))


if __name__ == "__main__":
    main()
