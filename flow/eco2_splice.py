"""Puts the changed nets' new wiring into the patched layout.

usage: eco2_splice.py PATCHED.def ROUTED.def CHANGED_NETS.txt TECH.lef OUT.def

PATCHED.def is the whole layout with the change made and the changed nets unrouted; ROUTED.def holds
their new wiring. Every other line of PATCHED.def is written unchanged. A changed net may use only the
vias that TECH.lef or PATCHED.def defines.
"""
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"^ *- (\S+) .*?;\n", text[start:end] + "\n", re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return entries


patched_path, routed_path, changed_path, lef_path, out_path = sys.argv[1:]
patched = open(patched_path).read()
routed = open(routed_path).read()
changed = [line.strip().replace("[", "\\[").replace("]", "\\]") for line in open(changed_path) if line.strip()]

if len(set(changed)) != len(changed):
    sys.exit(f"{changed_path} names a net twice")
patched_nets = net_entries(patched)
routed_nets = net_entries(routed)
vias = set(re.findall(r"^ *- (\S+)", patched[patched.index("\nVIAS "):patched.index("\nEND VIAS")], re.M))
vias |= set(re.findall(r"^VIA (\S+)", open(lef_path).read(), re.M))
pieces = []
position = 0
for name in sorted(changed, key=lambda net: patched_nets[net][0]):
    begin, end, old = patched_nets[name]
    new = routed_nets[name][2]
    if "+ ROUTED" in old:
        sys.exit(f"changed net {name} still has wiring in {patched_path}")
    if "+ ROUTED" not in new:
        sys.exit(f"changed net {name} has no wiring in {routed_path}")
    used = set(re.findall(r"\) (\w+)(?= |$)", new, re.M)) - {"NEW", "ROUTED", "FIXED", "COVER", "USE", "SIGNAL", "RECT", "MASK", "VIRTUAL", "TAPER", "STYLE", "SHAPE"}
    if used - vias:
        sys.exit(f"changed net {name} uses vias that {patched_path} does not define: {sorted(used - vias)}")
    pins_old = re.findall(r"\( (\S+) (\S+) \)", old.split("+")[0])
    pins_new = re.findall(r"\( (\S+) (\S+) \)", new.split("+")[0])
    if sorted(pins_old) != sorted(pins_new):
        sys.exit(f"changed net {name} has other pins in {routed_path}")
    pieces.append(patched[position:begin])
    pieces.append(new)
    position = end
pieces.append(patched[position:])
open(out_path, "w").write("".join(pieces))
print(f"spliced {len(changed)} nets into {out_path}")
