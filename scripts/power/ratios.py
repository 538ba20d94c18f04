#!/usr/bin/env python3
# ------------------------------------------------------------------
# ratios.py
# Idle and half-rate power over the workload run
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

RUNS = ("idle", "halfrate", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TILES = tuple(f"u_tile{index}" for index in range(8))
# The STA adds up cell powers in single precision, and over 400k cells its
# leakage total falls up to 0.2% short of the sum of its group rows or of
# its instance rows, so the split is held to the total at 1%.
SPLIT_TOLERANCE = 1e-2
INSTANCE_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
INSTANCE_HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|(Power\s+){4}\(Watts\)|-+)\s*$")


def section(text, name):
    match = re.search(rf"^POWER SECTION {name}\n(.*?)^POWER SECTION", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_power(text):
    rows = {}
    for line in section(text, "power").splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            rows[fields[0]] = [float(value) for value in fields[1:5]]
    missing = [group for group in GROUPS if group not in rows]
    if missing:
        raise ValueError(f"power groups missing: {missing}")
    return rows


# Rows of report_power -instances
def read_instances(text, name):
    rows = {}
    for line in section(text, name).splitlines():
        if not line.strip() or INSTANCE_HEADER.match(line) or line.startswith("POWER TOP CELLS"):
            continue
        match = INSTANCE_ROW.match(line)
        if not match:
            raise ValueError(f"unparsed line in {name} section: {line.strip()!r}")
        try:
            values = [float(value) for value in match.group(1, 2, 3, 4)]
        except ValueError:
            raise ValueError(f"unparsed line in {name} section: {line.strip()!r}") from None
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            raise ValueError(f"bad power in {name} section: {line.strip()!r}")
        if match.group(5) in rows:
            raise ValueError(f"{match.group(5)} twice in {name} section")
        rows[match.group(5)] = values
    return rows


def read_split(text):
    tiles = read_instances(text, "tiles")
    if sorted(tiles) != sorted(TILES):
        raise ValueError(f"tile rows {sorted(tiles)}, expected {list(TILES)}")
    count = re.search(r"^POWER TOP CELLS (\d+)$", section(text, "top"), re.M)
    if not count:
        raise ValueError("no top cell count")
    top = read_instances(text, "top")
    if len(top) != int(count.group(1)):
        raise ValueError(f"{len(top)} top cell rows, {count.group(1)} top cells")
    return ([sum(row[index] for row in tiles.values()) for index in range(3)],
            [sum(row[index] for row in top.values()) for index in range(3)], len(top))


def read_activity(text):
    counts = {}
    for line in section(text, "activity").splitlines():
        match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    # The STA leaves out the SAIF line when nothing was annotated
    if "unannotated" not in counts:
        raise ValueError("no annotation counts")
    counts.setdefault("saif", 0)
    return counts


def read_parasitics(text):
    block = section(text, "parasitics")
    unannotated = re.search(r"Found (\d+) unannotated drivers", block)
    partial = re.search(r"Found (\d+) partially unannotated drivers", block)
    leaves = re.search(r"^POWER LEAF CELLS (\d+)", block, re.M)
    spares = re.search(r"^POWER SPARE OUTPUTS (\d+)", block, re.M)
    if not leaves:
        raise ValueError("no leaf cell count")
    if not spares:
        raise ValueError("no spare output count")
    # spare outputs are open by design and have no parasitics to read
    found = int(unannotated.group(1)) if unannotated else 0
    return (max(found - int(spares.group(1)), 0), int(partial.group(1)) if partial else 0,
            int(leaves.group(1)))


def read_clock(text, period_ns):
    block = section(text, "units")
    unit = re.search(r"^\s*time\s+([\d.]+)([fpnum]?)s\s*$", block, re.M)
    period = re.search(r"^POWER CLOCK clk_core (\S+)", block, re.M)
    if not unit or not period:
        raise ValueError("no time unit or clk_core period")
    scale = float(unit.group(1)) * {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[unit.group(2)]
    seen = float(period.group(1)) * scale * 1e9
    if abs(seen / period_ns - 1.0) > 1e-3:
        raise ValueError(f"clk_core period {seen:.6g} ns in the STA, {period_ns} ns intended")
    return seen


def read_calibration(path):
    text = path.read_text() if path.is_file() else ""
    match = re.search(r"^POWER CALIBRATION PASS internal factor (\S+)$", text, re.M)
    if not match:
        return None
    return float(match.group(1))


def seconds(path):
    if not path.is_file():
        return "-"
    match = re.search(r"([\d.]+) s", path.read_text())
    return f"{float(match.group(1)):.0f} s" if match else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--idle-limit", type=float, required=True)
    parser.add_argument("--half-limit", type=float, required=True)
    parser.add_argument("--min-coverage", type=float, required=True)
    parser.add_argument("--max-unparasitic", type=float, default=0.01)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--calibration", required=True, type=Path)
    parser.add_argument("--clk-core-ns", type=float, required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    results = {}
    factor = read_calibration(args.calibration)
    if factor is None:
        failures.append(f"no passing calibration in {args.calibration}")
        factor = float("nan")
    for run in RUNS:
        log = args.folder / "sta" / f"{run}.log"
        if not log.is_file():
            failures.append(f"{run}: missing {log}")
            continue
        text = log.read_text()
        try:
            power = read_power(text)
            activity = read_activity(text)
            parasitics = read_parasitics(text)
            read_clock(text, args.clk_core_ns)
        except ValueError as error:
            failures.append(f"{run}: {log} unreadable, {error}")
            continue
        for line in text.splitlines():
            if line.startswith("Error"):
                failures.append(f"{run}: {line}")
        annotated = activity["saif"]
        pins = sum(activity.values())
        coverage = annotated / pins if pins else 0.0
        if coverage < args.min_coverage:
            failures.append(f"{run}: {100 * coverage:.2f}% of pins annotated, below {100 * args.min_coverage:.0f}%")
        unannotated, partial, leaves = parasitics
        if args.top_spef != "none" and unannotated > args.max_unparasitic * leaves:
            failures.append(f"{run}: {unannotated} drivers without parasitics")
        raw = [power["Total"][index] - power["Macro"][index] for index in range(3)]
        cells = [raw[0] * factor, raw[1], raw[2]]
        standard = sum(cells)
        if not standard > 0.0:
            failures.append(f"{run}: standard-cell power {standard} W")
        results[run] = {"power": power, "raw": raw, "cells": cells, "standard": standard, "coverage": coverage, "annotated": annotated,
                        "pins": pins, "unannotated": unannotated, "partial": partial,
                        "sim": seconds(args.folder / "activity" / f"{run}.time"),
                        "sta": seconds(args.folder / "sta" / f"{run}.time"), "split": None}

        # Split by group and by tile
        try:
            tiles, top, top_count = read_split(text)
        except ValueError as error:
            failures.append(f"{run}: {log} unreadable, {error}")
            continue
        dynamic = {group: power[group][0] * factor + power[group][1] for group in ("Clock", "Sequential", "Combinational")}
        leakage = sum(power[group][2] for group in ("Clock", "Sequential", "Combinational"))
        groups = [dynamic["Clock"], dynamic["Sequential"], dynamic["Combinational"], leakage]
        places = [tiles[0] * factor + tiles[1] + tiles[2], top[0] * factor + top[1] + top[2]]
        scale = abs(raw[0]) + abs(raw[1]) + abs(raw[2])
        if not all(math.isfinite(value) for value in groups + places):
            failures.append(f"{run}: power split is not a number")
            continue
        if abs(sum(groups) - standard) > SPLIT_TOLERANCE * abs(standard):
            failures.append(f"{run}: groups add up to {1e3 * sum(groups):.3f} mW, cells {1e3 * standard:.3f} mW")
        for index, kind in enumerate(("internal", "switching", "leakage")):
            if abs(tiles[index] + top[index] - raw[index]) > SPLIT_TOLERANCE * scale:
                failures.append(f"{run}: tile and top {kind} add up to {1e3 * (tiles[index] + top[index]):.3f} mW,"
                                f" cells {1e3 * raw[index]:.3f} mW")
        results[run]["split"] = {"groups": groups, "places": places, "top_count": top_count}

    # Ratios
    lines = ["Standard-cell power at SS, 0.63 V, 100 C", "",
             f"top netlist     {args.top_netlist}", f"top SPEF        {args.top_spef}",
             f"tile netlist    {args.tile_netlist}", "",
             f"clk_core        {args.clk_core_ns} ns", f"internal factor {factor:g} (calibration {args.calibration})", "",
             f"{'run':<10}{'internal':>10}{'internal':>10}{'switching':>11}{'leakage':>10}{'cells':>10}"
             f"{'SRAM':>10}{'pins':>11}{'no':>12}{'sim':>8}{'sta':>8}",
             f"{'':<10}{'STA mW':>10}{'used mW':>10}{'mW':>11}{'mW':>10}{'mW':>10}"
             f"{'STA mW':>10}{'annotated':>11}{'parasitics':>12}"]
    for run, result in results.items():
        cells = [1e3 * value for value in result["cells"]]
        lines.append(f"{run:<10}{1e3 * result['raw'][0]:>10.3f}{cells[0]:>10.3f}{cells[1]:>11.3f}{cells[2]:>10.3f}"
                     f"{1e3 * result['standard']:>10.3f}{1e3 * result['power']['Macro'][3]:>10.3f}"
                     f"{100 * result['coverage']:>10.2f}%{result['unannotated']:>12}{result['sim']:>8}{result['sta']:>8}")
    lines.append("")
    if "workload" in results and results["workload"]["standard"] > 0.0:
        full = results["workload"]
        for run, limit in (("idle", args.idle_limit), ("halfrate", args.half_limit)):
            if run not in results:
                continue
            ratio = results[run]["standard"] / full["standard"]
            internal = results[run]["cells"][0] / full["cells"][0]
            verdict = "pass" if ratio <= limit else "FAIL"
            lines.append(f"{run + ' / workload':<22}{100 * ratio:7.2f}%   limit {100 * limit:.0f}%   {verdict}"
                         f"   (internal alone: {100 * internal:.2f}%,"
                         f" switching and leakage alone:"
                         f" {100 * sum(results[run]['cells'][1:]) / sum(full['cells'][1:]):.2f}%)")
            if ratio > limit:
                failures.append(f"{run}: {100 * ratio:.2f}% of full load, limit {100 * limit:.0f}%")
    else:
        failures.append("no workload reference power")
    lines.append("")

    # Split tables
    lines.extend(["Split of the standard-cell power, as shares of the cells column above. Clock, sequential and",
                  "combinational cells are given with their internal and switching power, and the leakage of all",
                  "three is given apart. Tile cells are those inside u_tile0 to u_tile7, and top cells are the",
                  "top's own cells without the SRAM. The STA adds up its totals in single precision, so the parts",
                  "can exceed 100% by about 0.2%.", ""])
    for run, result in results.items():
        split = result["split"]
        if split is None:
            continue
        labels = ["clock", "sequential", "combinational", "leakage", "tile cells",
                  f"top cells ({split['top_count']})"]
        lines.append(f"{run:<24}{'mW':>10}{'share':>10}")
        for index, (label, value) in enumerate(zip(labels, split["groups"] + split["places"])):
            if index == 4:
                lines.append(f"{'':<24}{'':->20}")
            share = value / result["standard"] if result["standard"] > 0.0 else float("nan")
            lines.append(f"  {label:<22}{1e3 * value:>10.3f}{100 * share:>9.2f}%")
        lines.append("")
    lines.extend(f"POWER FAIL: {failure}" for failure in failures)
    lines.append("POWER RATIOS " + ("FAIL" if failures else "PASS"))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    args.output.with_suffix(".report").write_text(report)
    if failures:
        sys.exit(1)
    args.output.write_text(report)


if __name__ == "__main__":
    main()
