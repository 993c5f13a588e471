"""Table of the changed paths' slack before and after ECO 2, from flow/eco2_slack.tcl's logs.

usage: eco2_slack_table.py FOLDER
"""
import re
import sys

folder = sys.argv[1]
slack = {}
for layout in ("before", "after"):
    for corner in ("slow", "fast"):
        path = f"{folder}/slack_{layout}_{corner}.log"
        found = 0
        for line in open(path):
            match = re.match(r"^(bit|net) +(\S+) (slow|fast) (max|min) slack (\S+)$", line)
            if match:
                kind, name, _, _, value = match.groups()
                slack[(kind, name, layout, corner)] = value
                found += 1
            match = re.match(r"^slack (slow|fast) +core_clk +setup WNS +(\S+) .* hold WNS +(\S+)", line)
            if match:
                slack[("core_clk", "worst", layout, corner)] = match.group(2) if corner == "slow" else match.group(3)
                found += 1
        if not found:
            sys.exit(f"{path} holds no slack lines")

rows = sorted({key[:2] for key in slack}, key=lambda key: (key[0] != "bit", int(key[1]) if key[0] == "bit" else 0, key[1]))
print(f"{'path':<22} {'setup SS before':>16} {'after':>8} {'hold FF before':>15} {'after':>8}")
for kind, name in rows:
    label = {"bit": f"to bit {name}", "net": f"through {name}", "core_clk": "core_clk worst"}[kind]
    values = [slack.get((kind, name, layout, corner), "missing") for corner in ("slow", "fast") for layout in ("before", "after")]
    if "missing" in values:
        sys.exit(f"{label} lacks a figure")
    print(f"{label:<22} {values[0]:>16} {values[1]:>8} {values[2]:>15} {values[3]:>8}")
