#!/usr/bin/env python3
"""Hold buffers of a routed layout by the endpoints that they serve and by the stage that put them in.

usage: hold_buffers.py STAGE=DEF [STAGE=DEF ...] FINAL_DEF

A hold buffer belongs to the first stage whose DEF holds it. It serves the pins at the end of its
chain of hold buffers; a chain that ends on pins of several classes counts under each of them once,
and the table gives the buffer under the first class of this order.
"""
import collections
import re
import sys

CLASSES = ["scan inputs", "lane FIFO entries", "synchronizers", "macro pins", "other registers",
           "output ports", "logic"]


def sections(path, wanted):
    """Yield (section, statement) for the statements of the named DEF sections."""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word in wanted:
                    section = word
                continue
            if word == "END":
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path):
    masters = {}
    nets = {}
    for section, text in sections(path, ("COMPONENTS", "NETS")):
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
            if match:
                masters[match.group(1)] = match.group(2)
        else:
            match = re.match(r"\s*-\s+(\S+)(.*)", text)
            if not match:
                continue
            connections = match.group(2).split("+", 1)[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return masters, nets


def classify(instance, pin, masters):
    master = masters.get(instance, "")
    if instance == "PIN":
        return "output ports"
    if master.startswith("fakeram"):
        return "macro pins"
    if re.match(r"(SDF|DFF|ASYNC)", master):
        if pin == "SI":
            return "scan inputs"
        if "_sync.stage" in instance:
            return "synchronizers"
        if re.match(r"u_lane\\?\[\d\\?\]\.u_fifo\.", instance):
            return "lane FIFO entries"
        return "other registers"
    return "logic"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stages = [argument.split("=", 1) for argument in sys.argv[1:-1]]
    masters, nets = read_def(sys.argv[-1])
    first_stage = {}
    for stage, path in stages:
        stage_masters, _ = read_def(path)
        for instance in stage_masters:
            if instance.startswith("hold") and instance not in first_stage:
                first_stage[instance] = stage
    driven = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("hold") and pin == "Y":
                driven[instance] = net

    def ends(buffer):
        found = []
        for instance, pin in nets[driven[buffer]]:
            if instance == buffer:
                continue
            if instance.startswith("hold") and pin == "A":
                found += ends(instance)
            else:
                found.append((instance, pin))
        return found

    buffers = sorted(instance for instance in masters if instance.startswith("hold"))
    if not buffers:
        sys.exit("no hold buffers in " + sys.argv[-1])
    table = collections.Counter()
    serving = collections.Counter()
    for buffer in buffers:
        if buffer not in driven:
            sys.exit("hold buffer %s drives no net" % buffer)
        classes = {classify(instance, pin, masters) for instance, pin in ends(buffer)}
        if not classes:
            sys.exit("hold buffer %s serves no pin" % buffer)
        for name in classes:
            serving[name] += 1
        first = min(classes, key=CLASSES.index)
        table[first, first_stage.get(buffer, "later")] += 1
    columns = [stage for stage, _ in stages] + ["later"]
    columns = [column for column in columns if any(table[name, column] for name in CLASSES)]
    print("%-18s %s %7s %9s" % ("class", " ".join("%7s" % column for column in columns), "total", "serving"))
    for name in CLASSES:
        row = [table[name, column] for column in columns]
        print("%-18s %s %7d %9d" % (name, " ".join("%7d" % count for count in row), sum(row), serving[name]))
    totals = [sum(table[name, column] for name in CLASSES) for column in columns]
    print("%-18s %s %7d" % ("all", " ".join("%7d" % count for count in totals), sum(totals)))
    cells = collections.Counter(masters[buffer] for buffer in buffers)
    print("cells: " + ", ".join("%s %d" % item for item in sorted(cells.items())))


if __name__ == "__main__":
    main()
