"""Writes the table of the derivative with 256x256 buffer macros against release 1.1 from their sign-off
reports, own checks and global routing logs.

usage: compare_table.py BUILD RUN_NAME > runs/derivative-table.rst

BUILD is the build folder of a run of ``make signoff`` that signed off both levels: it holds
signoff/mataura_fhp_eco1/report.json and signoff/mataura_fhp_256x256/report.json, the own checks of
each layout in eco1/own-checks and 256x256/own-checks, and the global routing logs groute/groute.log
(release 1.0's, whose routed database release 1.1 changes) and 256x256/groute/groute.log. RUN_NAME
names that run in the table. A figure that a report or log does not hold stops the script.
"""
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = {"release": "mataura_fhp_eco1", "derivative": "mataura_fhp_256x256"}
OWN = {"release": "eco1/own-checks", "derivative": "256x256/own-checks"}
GROUTE = {"release": "groute/groute.log", "derivative": "256x256/groute/groute.log"}
MACROS = {"release": "8 x 256x128 and 2 x 256x64", "derivative": "4 x 256x256 and 2 x 256x64"}
# instances of each macro, whose power in the limits the analysis adds to the workload's
INSTANCES = {"release": {"fakeram_256x128": 8, "fakeram_256x64": 2},
             "derivative": {"fakeram7_256x256": 4, "fakeram_256x64": 2}}


def added_mw(side):
    limits = tomllib.loads(Path(f"signoff/{LEVELS[side]}.limits.toml").read_text())["power"]["macro_mw"]
    return sum(limits[name] * count for name, count in INSTANCES[side].items())


def figures(build, level):
    path = build / "signoff" / level / "report.json"
    report = json.loads(path.read_text())
    if report.get("verdict") is None:
        sys.exit(f"{path} has no verdict")
    return report["figures"], report["verdict"]


def figure(values, name):
    if name not in values:
        sys.exit(f"no figure {name}")
    return values[name]


def ps(value_ns):
    return f"{value_ns * 1000:+.1f} ps"


def grep(path, pattern):
    text = path.read_text()
    found = re.findall(pattern, text, re.M)
    if not found:
        sys.exit(f"{path}: nothing matches {pattern}")
    return found


def own(build, side):
    folder = build / OWN[side]
    result = {}
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        log = folder / f"clocks_{corner}_func.log"
        insertion = grep(log, rf"^core_clk {label} insertion ([0-9.]+) to ([0-9.]+) ps .* skew ([0-9.]+) ps$")[0]
        result[f"insertion_{label}"] = f"{insertion[0]} to {insertion[1]} ps"
        result[f"skew_{label}"] = f"{insertion[2]} ps"
        for mode in ("func", "scan"):
            slew = grep(folder / f"clocks_{corner}_{mode}.log", rf"^clock-path slew {label} {mode} at \d+ pins, worst ([0-9.]+) ps")[0]
            result[f"slew_{label}_{mode}"] = f"{slew} ps"
        lanes = folder / f"lanes_{corner}.log"
        spreads = [float(value) for pair in grep(lanes, rf"^lane [0-3] {label} data minus clock .* spread ([0-9.]+) ps, .* spread ([0-9.]+) ps, bar")
                   for value in pair]
        margins = grep(lanes, rf"^lane [0-3] {label} margin in the 520 ps window ([0-9.]+) ps setup, ([0-9.]+) ps hold")
        tops = [float(value) for value in grep(lanes, rf"^lane [0-3] {label} clock insertion [0-9.]+ to ([0-9.]+) ps")]
        result[f"lane_spread_{label}"] = f"{min(spreads):.1f} to {max(spreads):.1f} ps"
        result[f"lane_margin_{label}"] = (f"{min(float(m[0]) for m in margins):.1f} ps setup, "
                                          f"{min(float(m[1]) for m in margins):.1f} ps hold")
        result[f"lane_insertion_{label}"] = f"{min(tops):.1f} to {max(tops):.1f} ps"
    cells = grep(folder / "cells.log", r"^PASS SLVT share: (\d+) of (\d+) cells \(([0-9.]+)%\)")[0]
    result["slvt"] = f"{int(cells[0]):,} of {int(cells[1]):,} ({cells[2]} percent)"
    return result


def main():
    build, run = Path(sys.argv[1]), sys.argv[2]
    values = {}
    verdicts = {}
    for side, level in LEVELS.items():
        values[side], verdicts[side] = figures(build, level)
    checks = {side: own(build, side) for side in LEVELS}
    routes = {}
    for side in LEVELS:
        log = build / GROUTE[side]
        congestion = grep(log, r"^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)")[-1]
        length = grep(log, r"GRT-0018\] Total wirelength: (\d+) um")[-1]
        routes[side] = (f"{int(length):,} um, {congestion[0]} percent of the resources, overflow {congestion[3]}"
                        f" ({congestion[1]} horizontal, {congestion[2]} vertical)")

    rows = [("macros and macro area",
             *(f"{MACROS[side]}, {figure(values[side], 'macro_area_um2'):,.1f} um2" for side in LEVELS))]
    for mode in ("func", "scan"):
        for corner in ("SS", "TT", "FF"):
            rows.append((f"setup, {mode} {corner}",
                         *(ps(figure(values[side], f"setup_slack_{mode}_{corner}_ns")) for side in LEVELS)))
            rows.append((f"hold, {mode} {corner}",
                         *(ps(figure(values[side], f"hold_slack_{mode}_{corner}_ns")) for side in LEVELS)))
    rows.append(("core_clk period", *(f"{figure(values[side], 'period_core_clk_ns') * 1000:.0f} ps" for side in LEVELS)))
    rows.append(("sign-off clock skew and port skew",
                 *(f"{figure(values[side], 'clock_skew_ns') * 1000:.1f} ps, {figure(values[side], 'port_skew_ns') * 1000:.1f} ps"
                   for side in LEVELS)))
    for label in ("SS", "FF"):
        rows.append((f"core_clk insertion at {label} (own check)", *(checks[side][f"insertion_{label}"] for side in LEVELS)))
        rows.append((f"core_clk skew at {label} (own check)", *(checks[side][f"skew_{label}"] for side in LEVELS)))
    for label in ("SS", "FF"):
        for mode in ("func", "scan"):
            rows.append((f"worst clock-pin slew, {mode} {label}", *(checks[side][f"slew_{label}_{mode}"] for side in LEVELS)))
    for label in ("SS", "FF"):
        rows.append((f"lane clock insertion, largest per lane, {label}", *(checks[side][f"lane_insertion_{label}"] for side in LEVELS)))
        rows.append((f"lane data minus clock spread, {label}", *(checks[side][f"lane_spread_{label}"] for side in LEVELS)))
        rows.append((f"lane window margin, least, {label}", *(checks[side][f"lane_margin_{label}"] for side in LEVELS)))
    rows.append(("SLVT cells", *(checks[side]["slvt"] for side in LEVELS)))
    rows.append(("cells synthesised and placed",
                 *(f"{figure(values[side], 'synth_cells'):,} and {figure(values[side], 'placed_cells'):,}" for side in LEVELS)))
    rows.append(("cell area and utilisation",
                 *(f"{figure(values[side], 'cell_area_um2'):,.1f} um2, {figure(values[side], 'utilisation_pct'):.1f} percent"
                   for side in LEVELS)))
    rows.append(("die", *(f"{figure(values[side], 'die_width_um')} x {figure(values[side], 'die_height_um')} um" for side in LEVELS)))
    rows.append(("wire length, routed", *(f"{figure(values[side], 'wire_length_um'):,.0f} um" for side in LEVELS)))
    rows.append(("global route: wire length, use, overflow (after its repair)", *(routes[side] for side in LEVELS)))
    rows.append(("static IR drop, worst rail",
                 *(f"{figure(values[side], 'ir_drop_pct'):.2f} percent ({figure(values[side], 'ir_drop_mv'):.1f} mV)" for side in LEVELS)))
    rows.append(("power at TT, of it the macros",
                 *(f"{figure(values[side], 'power_mw'):.1f} mW, {figure(values[side], 'macro_power_mw'):.1f} mW" for side in LEVELS)))
    rows.append(("macro power from the workload's activity, without the limits' added power",
                 *(f"{figure(values[side], 'macro_power_mw') - added_mw(side):.1f} mW"
                   f" ({added_mw(side):.1f} mW added)" for side in LEVELS)))
    rows.append(("leakage", *(f"{figure(values[side], 'leakage_power_mw'):.2f} mW" for side in LEVELS)))
    rows.append(("DRC deck violations, router violations",
                 *(f"{figure(values[side], 'drc_violations')}, {figure(values[side], 'router_violations')}" for side in LEVELS)))
    rows.append(("line rate", *(f"{figure(values[side], 'bench_line_rate_pct'):.2f} percent" for side in LEVELS)))
    rows.append(("latency, last word to first PRB", *(f"{figure(values[side], 'bench_latency_ns'):.3f} ns" for side in LEVELS)))
    rows.append(("sign-off verdict", *(verdicts[side] for side in LEVELS)))

    print("Derivative against release 1.1")
    print("==============================")
    print()
    print(f"Generated by ``derivative/compare_table.py`` from the sign-off reports, own checks and global routing")
    print(f"logs of run {run}, in which ``make signoff`` signed off release 1.1 (level ``mataura_fhp_eco1``) and")
    print("the derivative with 256x256 buffer macros (level ``mataura_fhp_256x256``). Release 1.1's global")
    print("route is release 1.0's, whose routed database ECO 1 changes. Slack is sign-off's, with extracted")
    print("wires and 5 percent OCV; the own checks read the final databases. Power is at TT from the")
    print("workload run's activity, and the macros' figures are estimates on their typical view.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 40 30 30")
    print()
    print("   * - Figure")
    print("     - Release 1.1")
    print("     - Derivative")
    for label, release, derivative in rows:
        print(f"   * - {label}")
        print(f"     - {release}")
        print(f"     - {derivative}")


if __name__ == "__main__":
    main()
