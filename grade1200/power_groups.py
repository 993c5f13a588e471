#!/usr/bin/env python3
"""Power of a layout by group of cells, from sign-off's instance power table and the layout's DEF.

usage: power_groups.py INSTANCES_TSV FINAL_DEF [CELL_LEF ...]

Clock tree buffers and clock gates drive the nets that the DEF marks as clock nets. Hold buffers
and spare cells go by their names. Fill, taps and decaps are left out. Power is in mW; with the
cells' LEF files the table also gives each group's area in um2.
"""
import csv
import re
import sys

GROUPS = ["clock tree buffers", "clock gates", "registers", "hold buffers", "logic", "spare cells", "macros"]


def clock_drivers(path):
    drivers = set()
    statement = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "USE CLOCK" not in text:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]):
                if pin in ("Y", "GCLK"):
                    drivers.add(instance.replace("\\", ""))
    if not drivers:
        sys.exit("no clock net drivers in " + path)
    return drivers


def cell_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def group(instance, cell, clock):
    if cell.startswith("fakeram"):
        return "macros"
    if instance.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance in clock:
        return "clock tree buffers"
    if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", cell):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "logic"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    clock = clock_drivers(sys.argv[2])
    areas = cell_areas(sys.argv[3:])
    sums = {name: [0.0, 0.0, 0.0, 0.0, 0, 0.0] for name in GROUPS}
    with open(sys.argv[1]) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            cell = row["cell"]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            figures = sums[group(row["instance"], cell, clock)]
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
                figures[index] += float(row[key]) * 1e3
            figures[4] += 1
            if areas:
                if cell not in areas:
                    sys.exit("no LEF size for " + cell)
                figures[5] += areas[cell]
    print("%-20s %9s %9s %9s %9s %7s %9s" % ("group", "internal", "switching", "leakage", "total", "cells", "area"))
    for name in GROUPS:
        print("%-20s %9.3f %9.3f %9.3f %9.3f %7d %9.1f" % (name, *sums[name]))
    cells = [sum(sums[name][index] for name in GROUPS if name != "macros") for index in range(6)]
    print("%-20s %9.3f %9.3f %9.3f %9.3f %7d %9.1f" % ("cells without macros", *cells))


if __name__ == "__main__":
    main()
