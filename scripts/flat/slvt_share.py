#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py
# SLVT cell share of each partition netlist
# ------------------------------------------------------------------

import argparse
import gzip
import re
import sys

VT_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE_PATTERN = re.compile(
    r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$", re.DOTALL)


class NetlistError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open_text(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            match = re.match(r"module\s+([\w$]+)", statement)
            if not match or current is not None:
                raise NetlistError(f"{path}: bad module header: {statement[:80]}")
            current = match.group(1)
            modules[current] = []
        elif keyword == "endmodule":
            if current is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            current = None
        elif keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            if current is None:
                raise NetlistError(f"{path}: declaration outside a module: {statement[:80]}")
        else:
            match = INSTANCE_PATTERN.match(statement)
            if not match or current is None:
                raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
            modules[current].append((match.group(1), match.group(2)))
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    return modules


def share(module, instances, defined, areas, macros):
    counts = {"cells": 0, "slvt": 0, "area": 0.0, "slvt_area": 0.0,
              "physical": 0, "macros": 0, "blocks": 0}
    for cell, name in instances:
        if cell in defined:
            counts["blocks"] += 1
        elif cell in macros:
            counts["macros"] += 1
        elif PHYSICAL_PATTERN.match(cell):
            counts["physical"] += 1
        else:
            vt = VT_PATTERN.search(cell)
            if not vt:
                raise NetlistError(f"{module}: {name} is a {cell}, which is no ASAP7 cell, macro or block")
            if cell not in areas:
                raise NetlistError(f"{module}: {cell} has no area in the libraries given")
            counts["cells"] += 1
            counts["area"] += areas[cell]
            if vt.group(1) == "SL":
                counts["slvt"] += 1
                counts["slvt_area"] += areas[cell]
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", required=True, metavar="MODULE=NETLIST",
                        help="a module to judge and the netlist that defines it")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of cells, percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    partitions = []
    defined = set()
    for entry in arguments.partition:
        module, _, path = entry.partition("=")
        modules = read_modules(path)
        if module not in modules:
            raise NetlistError(f"{path} defines no module {module}")
        defined.update(modules)
        partitions.append((module, path, modules[module]))

    lines = [f"{'partition':<14} {'cells':>8} {'slvt':>7} {'share':>8} {'area um2':>11} {'slvt um2':>10} "
             f"{'area share':>10} {'limit':>7}  verdict"]
    failed = False
    for module, path, instances in partitions:
        counts = share(module, instances, defined, areas, set(arguments.macro))
        if counts["cells"] == 0:
            raise NetlistError(f"{module}: no standard cells in {path}")
        cell_share = 100.0 * counts["slvt"] / counts["cells"]
        area_share = 100.0 * counts["slvt_area"] / counts["area"]
        verdict = "PASS" if counts["slvt"] * 100 <= arguments.limit * counts["cells"] else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{module:<14} {counts['cells']:>8} {counts['slvt']:>7} {cell_share:>7.3f}% "
                     f"{counts['area']:>11.2f} {counts['slvt_area']:>10.2f} {area_share:>9.3f}% "
                     f"{arguments.limit:>6.1f}%  {verdict}")
        lines.append(f"{'':<14} not counted: {counts['macros']} macros, {counts['blocks']} blocks, "
                     f"{counts['physical']} physical-only cells ({path})")
    lines.append("SLVT share: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"SLVT share: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
