#!/usr/bin/env python3
# ------------------------------------------------------------------
# swap_vt.py
# Netlists with SLVT cells at and beyond a limit
# ------------------------------------------------------------------

import argparse
import re
import sys

LVT_INSTANCE = re.compile(r"^(\s*)([A-Za-z0-9]+_ASAP7_75t_)L(\s)")
CELL_LINE = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM))\s")


def swap(lines, count):
    result = []
    for line in lines:
        if count > 0:
            match = LVT_INSTANCE.match(line)
            if match:
                line = LVT_INSTANCE.sub(r"\1\2SL\3", line, count=1)
                count -= 1
        result.append(line)
    if count:
        raise SystemExit("swap_vt: not enough LVT cells to swap")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--at-limit", required=True)
    parser.add_argument("--over-limit", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    kinds = [match.group(2) for match in map(CELL_LINE.match, lines) if match]
    cells = len(kinds)
    slvt = kinds.count("SL")
    at_limit = int(arguments.limit * cells // 100)
    if slvt > at_limit:
        raise SystemExit(f"swap_vt: {slvt} SLVT cells of {cells} already beyond the limit")
    print(f"swap_vt: {cells} cells, {slvt} SLVT, {at_limit} at the limit, {at_limit + 1} beyond it")

    for path, target in ((arguments.at_limit, at_limit), (arguments.over_limit, at_limit + 1)):
        with open(path, "w") as handle:
            handle.writelines(swap(lines, target - slvt))


if __name__ == "__main__":
    sys.exit(main())
