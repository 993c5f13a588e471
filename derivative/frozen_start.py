# The block's routed DEF names the 256x128 macros, which the derivative's sign-off does not read, so
# they and their connections are taken out. Every other line stays as it is, the outline and pins among
# them.
import re
import sys

routed, out, master = sys.argv[1:4]
lines = open(routed).read().splitlines()

try:
    first = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    last = lines.index("END COMPONENTS", first)
except StopIteration:
    sys.exit(f"{routed} has no COMPONENTS section")

# components, one entry from its dash to its semicolon
removed = set()
kept = []
entry = []
for line in lines[first + 1:last]:
    entry.append(line)
    if not line.rstrip().endswith(";"):
        continue
    name, cell = entry[0].split()[1:3]
    if cell == master:
        removed.add(name)
    else:
        kept.extend(entry)
    entry = []
if entry or not removed:
    sys.exit(f"no {master} found among the components, or an entry without its end")
declared = int(lines[first].split()[1])

connection = re.compile(r"\( (\S+) \S+ \)")
result = lines[:first] + [f"COMPONENTS {declared - len(removed)} ;"] + kept
dropped = 0
in_nets = False
for line in lines[last:]:
    if line.startswith("NETS "):
        in_nets = True
    elif line == "END NETS":
        in_nets = False
    elif in_nets:
        kept_terms = [term for term in connection.finditer(line) if term.group(1) not in removed]
        if len(kept_terms) != len(connection.findall(line)):
            dropped += len(connection.findall(line)) - len(kept_terms)
            line = connection.sub(lambda term: "" if term.group(1) in removed else term.group(0), line)
            line = re.sub(r"  +", " ", line)
    result.append(line)

open(out, "w").write("\n".join(result) + "\n")
print(f"{out}: {len(removed)} {master} taken out with {dropped} of their connections")
