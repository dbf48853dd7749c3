#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_PERCENT = 28.0
FLAVOURS = ["R", "L", "SL", "SRAM"]
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(%s)\s*(?:#\s*\(.*\)\s*)?(%s)\s*(?:\[[^\]]*\]\s*)?\(.*\)$" % (IDENTIFIER, IDENTIFIER), re.S)
DECLARATION = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
               "assign", "parameter", "localparam", "defparam", "specify", "integer", "genvar"}


def fail(message):
    print("SLVT SHARE FAIL: " + message)
    sys.exit(1)


# VERILOG NETLIST

def verilog_masters(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)

    # Escaped names may hold any printable character, so they are swapped out
    # before the text is split at semicolons.
    escaped = []

    def hold(match):
        escaped.append(match.group(0))
        return "\\ESCAPED%d " % (len(escaped) - 1)

    text = re.sub(r"\\\S+", hold, text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(%s)(.*?)\bendmodule\b" % IDENTIFIER, text, re.S):
        name = match.group(1)
        body = match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            fail("module %s has no port list in %s" % (name, path))
        instances = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0].split("[", 1)[0]
            if keyword in DECLARATION:
                continue
            parsed = INSTANCE.match(statement)
            if not parsed:
                fail("cannot parse this statement of module %s in %s: %s" % (name, path, " ".join(statement.split())[:120]))
            instances.append(parsed.group(1))
        modules[name] = instances
    if not modules:
        fail("no module in " + path)
    return modules


def flatten(modules, top):
    counts = {}
    seen = []

    def visit(module, multiplier):
        if module in seen:
            fail("module %s instantiates itself" % module)
        seen.append(module)
        for master in modules[module]:
            if master in modules:
                visit(master, multiplier)
            else:
                counts[master] = counts.get(master, 0) + multiplier
        seen.pop()

    visit(top, 1)
    return counts


def verilog_counts(path, top):
    modules = verilog_masters(path)
    if top is None:
        children = set(master for instances in modules.values() for master in instances)
        roots = [name for name in modules if name not in children]
        if len(roots) != 1:
            fail("cannot tell the top module of %s (candidates: %s), give --top" % (path, " ".join(roots) or "none"))
        top = roots[0]
    if top not in modules:
        fail("module %s is not in %s" % (top, path))
    return flatten(modules, top)


# DEF

def def_counts(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section in " + path)
    declared = int(section.group(1))
    counts = {}
    found = 0
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail("cannot parse this component in %s: %s" % (path, " ".join(words)[:120]))
        counts[words[2]] = counts.get(words[2], 0) + 1
        found += 1
    if found != declared:
        fail("%s declares %d components and lists %d" % (path, declared, found))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in an ASAP7 netlist or DEF.")
    parser.add_argument("layout", help="gate-level Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog netlist, found by itself when omitted")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    arguments = parser.parse_args()

    # MACROS
    try:
        with open(arguments.design) as handle:
            macros = set(json.load(handle).get("macros", []))
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (arguments.design, error))

    # INSTANCES
    path = arguments.layout
    if not os.path.isfile(path):
        fail("missing " + path)
    if path.endswith(".def") or path.endswith(".def.gz"):
        if path.endswith(".gz"):
            fail("unpack %s first" % path)
        counts = def_counts(path)
    else:
        counts = verilog_counts(path, arguments.top)

    # CLASSIFY
    flavour_counts = dict.fromkeys(FLAVOURS, 0)
    excluded = {}
    unknown = {}
    for master, count in counts.items():
        if PHYSICAL_ONLY.match(master) or master in macros:
            excluded[master] = count
        elif CELL.match(master):
            flavour_counts[CELL.match(master).group(2)] += count
        else:
            unknown[master] = count
    if unknown:
        listing = ", ".join("%s (%d)" % item for item in sorted(unknown.items())[:8])
        fail("instances of masters that are neither ASAP7 cells nor listed macros: " + listing)

    # REPORT
    total = sum(flavour_counts.values())
    print("%s: %d standard cells" % (path, total))
    for flavour in FLAVOURS:
        share = 100.0 * flavour_counts[flavour] / total if total else 0.0
        print("  %-5s %8d  %5.1f%%" % (FLAVOUR_NAMES[flavour], flavour_counts[flavour], share))
    print("not counted (fill, tap, decap and macros):")
    for master, count in sorted(excluded.items()):
        print("  %-28s %8d" % (master, count))
    if not excluded:
        print("  none")

    # VERDICT
    if total == 0:
        fail("no standard cells in " + path)
    share = 100.0 * flavour_counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print("SLVT SHARE %s: %.2f%% of %d cells, limit %.0f%%" % (verdict, share, total, LIMIT_PERCENT))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
