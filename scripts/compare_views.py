"""Compares a block's abstract and timing models with those of an earlier release.

usage: compare_views.py BEFORE_DIR AFTER_DIR TOP [--list-above PS]

The abstract's pins must be the same, shape for shape. For each timing model the
differences of its delay, transition and constraint tables are listed by size: the three
largest, or with --list-above every table that moved by more than PS.
"""
import re
import sys
from pathlib import Path

VIEWS = ["func_slow", "func_fast", "scan_slow", "scan_fast"]


def lef_pins(path):
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = []
        elif name and words[:2] == ["END", name]:
            name = None
        elif name:
            pins[name].append(" ".join(words))
    return pins


def liberty_tables(path):
    tables = {}
    pin = related = kind = None
    for line in path.read_text().splitlines():
        text = line.strip()
        if match := re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text):
            pin = match.group(1)
        elif match := re.match(r"related_pin\s*:\s*\"?([^\";]+)", text):
            related = match.group(1)
        elif match := re.match(r"timing_type\s*:\s*\"?([^\";]+)", text):
            kind = match.group(1)
        elif match := re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", text):
            table = match.group(1)
        elif text.startswith("values") and pin:
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text[text.index("("):])]
            key = (pin, related, kind, table)
            tables.setdefault(key, []).extend(numbers)
        elif text.startswith("timing") and "(" in text:
            related = kind = None
    return tables


def main():
    before, after, top = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    above = None
    if len(sys.argv) == 6 and sys.argv[4] == "--list-above":
        above = float(sys.argv[5])
    elif len(sys.argv) != 4:
        print(__doc__)
        return 2
    status = 0

    pins_before = lef_pins(before / f"{top}.lef")
    pins_after = lef_pins(after / f"{top}.lef")
    if not pins_before:
        print(f"FAIL no pin in {before / (top + '.lef')}")
        return 1
    changed = sorted(name for name in pins_before.keys() | pins_after.keys() if pins_before.get(name) != pins_after.get(name))
    if changed:
        print(f"FAIL abstract: {len(changed)} of {len(pins_before)} pins differ, such as {', '.join(changed[:5])}")
        status = 1
    else:
        print(f"PASS abstract: the {len(pins_before)} pins are the same, shape for shape")

    for view in VIEWS:
        old = liberty_tables(before / f"{top}_{view}.lib")
        new = liberty_tables(after / f"{top}_{view}.lib")
        if not old or old.keys() != new.keys():
            print(f"FAIL model {view}: {len(old)} tables before, {len(new)} after, {len(old.keys() ^ new.keys())} not in both")
            status = 1
            continue
        # A table with another number of entries has other index points, and its values are not
        # compared; it is counted apart.
        differences = []
        reshaped = []
        for key in old:
            if len(old[key]) != len(new[key]):
                reshaped.append(key)
                continue
            largest = max(abs(a - b) for a, b in zip(old[key], new[key]))
            if largest > 0:
                differences.append((largest, key))
        differences.sort(key=lambda difference: difference[0], reverse=True)
        unit = "ps"
        print(f"model {view}: {len(differences) + len(reshaped)} of {len(old)} tables differ, {len(reshaped)} of them"
              f" with other index points; largest difference of the others {differences[0][0] if differences else 0:.2f} {unit}")
        listed = differences[:3] if above is None else [entry for entry in differences if entry[0] > above]
        if above is not None:
            print(f"  {len(listed)} tables moved by more than {above:g} {unit}")
        for largest, (pin, related, kind, table) in listed:
            print(f"  {pin} from {related} ({kind}, {table}): {largest:.2f} {unit}")
        for pin, related, kind, table in (reshaped[:3] if above is None else reshaped):
            print(f"  {pin} from {related} ({kind}, {table}): other index points")
    return status


if __name__ == "__main__":
    sys.exit(main())
