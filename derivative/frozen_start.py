# Release 1.0's routed DEF names the 256x128 macros, which the derivative's sign-off does not read,
# so its cells and wires are left out. The header, die area, rows, tracks and every pin stay as they
# are, and each pin keeps its net with no other connection.
import re
import sys

routed, out = sys.argv[1:3]
lines = open(routed).read().splitlines()

header = []
for line in lines:
    if re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES) ", line):
        break
    header.append(line)
if not any(line.startswith("DIEAREA") for line in header):
    sys.exit("no DIEAREA ahead of the first section")

start = lines.index(next(line for line in lines if line.startswith("PINS ")))
end = lines.index("END PINS", start)
pins = lines[start:end + 1]

nets = []
special = []
for line in pins:
    match = re.match(r"\s*- (\S+) \+ NET (\S+)( \+ SPECIAL)?", line)
    if match:
        pin, net, is_special = match.groups()
        (special if is_special else nets).append((pin, net, line))
declared = int(pins[0].split()[1])
if declared != len(nets) + len(special):
    sys.exit(f"PINS declares {declared} pins and {len(nets) + len(special)} were read")

with open(out, "w") as file:
    for line in header:
        print(line, file=file)
    print("COMPONENTS 0 ;\nEND COMPONENTS", file=file)
    for line in pins:
        print(line, file=file)
    print(f"SPECIALNETS {len(special)} ;", file=file)
    for pin, net, line in special:
        use = "GROUND" if "USE GROUND" in line else "POWER"
        print(f"    - {net} ( PIN {pin} ) + USE {use} ;", file=file)
    print("END SPECIALNETS", file=file)
    print(f"NETS {len(nets)} ;", file=file)
    for pin, net, line in nets:
        print(f"    - {net} ( PIN {pin} ) ;", file=file)
    print("END NETS\nEND DESIGN", file=file)
print(f"{out}: {len(nets)} signal pins, {len(special)} supply pins, {len(header)} header lines")
