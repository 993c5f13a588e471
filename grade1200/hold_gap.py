#!/usr/bin/env python3
"""Gap between each stage's hold slack and sign-off's, by class of endpoint.

usage: hold_gap.py SIGNOFF_TSV STAGE=TSV [STAGE=TSV ...]

Each table holds one endpoint a line with its worst FF hold slack (hold_slack.tcl). For the endpoints
that end within 25 ps at sign-off, the table gives the most that each stage read above sign-off and
the median of the stage less sign-off, and then the most over every endpoint that both tables hold.
"""
import csv
import statistics
import sys

NEAR_PS = 25.0


def read(path):
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            slack = float(row["slack_ps"])
            endpoint = row["endpoint"]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit("no endpoints in " + path)
    return slacks


def kind(endpoint):
    if "u_macro/" in endpoint:
        return "macro pins"
    if endpoint.endswith("/SI"):
        return "scan inputs"
    if "_sync." in endpoint:
        return "synchronizers"
    return "other registers"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    signoff = read(sys.argv[1])
    stages = [(name, read(path)) for name, path in (argument.split("=", 1) for argument in sys.argv[2:])]
    kinds = ["scan inputs", "other registers", "synchronizers", "macro pins"]
    print("%-16s %6s" % ("endpoints", "near") + "".join(" %18s %8s" % (name + " worst", "median") for name, _ in stages)
          + "".join(" %10s" % (name + " all") for name, _ in stages))
    for name in kinds + ["all"]:
        near = [endpoint for endpoint, slack in signoff.items()
                if slack < NEAR_PS and (name == "all" or kind(endpoint) == name)]
        line = "%-16s %6d" % (name, len(near))
        for _, slacks in stages:
            gaps = [slacks[endpoint] - signoff[endpoint] for endpoint in near if endpoint in slacks]
            if not gaps:
                sys.exit("no %s endpoint of sign-off is in a stage's table" % name)
            line += " %18.2f %8.2f" % (max(gaps), statistics.median(gaps))
        for _, slacks in stages:
            gaps = [slacks[endpoint] - slack for endpoint, slack in signoff.items()
                    if endpoint in slacks and (name == "all" or kind(endpoint) == name)]
            line += " %10.2f" % max(gaps)
        print(line)


if __name__ == "__main__":
    main()
