#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_histogram.py
# Late clock arrivals by sink group, as a PNG
# ------------------------------------------------------------------
# Reads the clock tree and the port register list that flat-clock
# writes (clock_tree_SS.tsv, port_registers_SS.tsv) and draws one
# histogram a group: tile registers, top registers, stream port
# registers and SRAM clock pins, with the port window and the insertion
# limit marked.

import argparse
import csv
import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("ir_map", os.path.join(HERE, "..", "power", "ir_map.py"))
ir_map = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ir_map)

# ------------------------------------------------------------------
# Lettering beyond the map's glyphs
# ------------------------------------------------------------------
ir_map.GLYPHS.update({
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00010 00010 00100 01000 01000 10000",
})

GROUPS = [
    ("tile registers", (70, 107, 227)),
    ("top registers", (49, 160, 110)),
    ("stream port registers", (237, 150, 40)),
    ("sram clock pins", (180, 4, 38)),
]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (170, 170, 170)


class InputError(Exception):
    pass


def read_sinks(tree_path, ports_path):
    ports = set()
    with open(ports_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "side"]:
            raise InputError(f"{ports_path}: unexpected header")
        for row in reader:
            if len(row) != 2:
                raise InputError(f"{ports_path}: unparsed line {row}")
            ports.add(row[0].replace("\\", ""))
    sinks = {name: [] for name, _ in GROUPS}
    with open(tree_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["pin", "parent", "kind", "cell", "transition", "early_ps", "late_ps"]:
            raise InputError(f"{tree_path}: unexpected header")
        for row in reader:
            if len(row) != 7:
                raise InputError(f"{tree_path}: unparsed line {row}")
            pin, _, kind, _, _, _, late = row
            if kind not in ("sink", "inverted_sink"):
                continue
            if late == "-":
                raise InputError(f"{tree_path}: sink {pin} has no arrival")
            pin = pin.replace("\\", "")
            instance = pin.rpartition("/")[0]
            if pin.startswith("u_tile"):
                group = "tile registers"
            elif instance.endswith("u_ram"):
                group = "sram clock pins"
            elif instance in ports:
                group = "stream port registers"
            else:
                group = "top registers"
            sinks[group].append(float(late))
    if not any(sinks.values()):
        raise InputError(f"{tree_path}: no sinks")
    return sinks


def draw(sinks, path, low, high, step, marks, title):
    bins = int((high - low) / step)
    panel_height, margin, width = 110, 60, 20 + bins * 8 + 40
    canvas = ir_map.Canvas(width, 40 + len(GROUPS) * (panel_height + 30) + margin, WHITE)
    canvas.text(20, 12, title, BLACK, 2)
    for index, (name, rgb) in enumerate(GROUPS):
        values = sinks[name]
        top = 40 + index * (panel_height + 30)
        counts = [0] * bins
        for value in values:
            slot = min(max(int((value - low) / step), 0), bins - 1)
            counts[slot] += 1
        peak = max(counts) or 1
        label = f"{name} {len(values)}"
        if values:
            label += f" {min(values):.1f} to {max(values):.1f} ps"
        canvas.text(20, top, label, BLACK, 2)
        base = top + panel_height
        canvas.box(20, base, 20 + bins * 8, base + 1, BLACK)
        for mark in marks:
            x = 20 + int((mark - low) / step * 8)
            canvas.box(x, top + 18, x + 1, base, GREY)
        for slot, count in enumerate(counts):
            if count:
                height = max(1, int(count / peak * (panel_height - 22)))
                canvas.box(20 + slot * 8 + 1, base - height, 20 + slot * 8 + 7, base, rgb)
    axis = 40 + len(GROUPS) * (panel_height + 30) - 20
    for tick in range(int(low), int(high) + 1, 50):
        x = 20 + int((tick - low) / step * 8)
        canvas.box(x, axis, x + 1, axis + 6, BLACK)
        canvas.text(x - 14, axis + 10, str(tick), BLACK, 2)
    canvas.text(20, axis + 34, "late arrival at ss, ps", BLACK, 2)
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="clock arrivals by sink group")
    parser.add_argument("--low", type=float, default=400.0)
    parser.add_argument("--high", type=float, default=650.0)
    parser.add_argument("--step", type=float, default=2.5)
    parser.add_argument("--mark", type=float, action="append", default=[])
    args = parser.parse_args()
    try:
        sinks = read_sinks(args.tree, args.port_registers)
    except (InputError, OSError) as error:
        print(f"clock histogram: {error}", file=sys.stderr)
        return 1
    draw(sinks, args.out, args.low, args.high, args.step, args.mark or [550.0, 595.0], args.title)
    for name, _ in GROUPS:
        values = sinks[name]
        if values:
            print(f"{name:24s} {len(values):6d}  {min(values):7.1f} to {max(values):7.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
