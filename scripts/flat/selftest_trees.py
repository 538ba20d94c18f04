#!/usr/bin/env python3
# ------------------------------------------------------------------
# selftest_trees.py
# Clean and faulty clock trees for clock_budget.py
# ------------------------------------------------------------------

import argparse
import os

LATE = 1.05
EARLY = 0.95
PIN_ARRIVAL = 12.0

# cell and wire delay against SS
CORNERS = {"SS": 1.0, "TT": 0.75, "FF": 0.6}

# nominal delays in ps
TRUNK = 150.0
BRANCH = 70.0
TILE_SHARED = 60.0
TILE_LEAF = 245.0
TILE_LEAF_STEP = 2.0
TOP_PORTS = 395.0
TOP_SRAM = 380.0


class Tree:
    def __init__(self):
        self.rows = []
        self.nominal = {}

    def add(self, pin, parent, kind, cell, delay):
        self.nominal[pin] = delay + (self.nominal[parent] if parent else 0.0)
        self.rows.append([pin, parent or "", kind, cell, delay])

    def write(self, path, pushed, scale):
        with open(path, "w") as handle:
            handle.write("pin\tparent\tkind\tcell\ttransition\tearly_ps\tlate_ps\n")
            extra = {}
            for pin, parent, kind, cell, _ in self.rows:
                extra[pin] = extra.get(parent, 0.0) + sum(delay for name, delay in pushed if name == pin)
                nominal = (self.nominal[pin] + extra[pin]) * scale
                early = PIN_ARRIVAL + nominal * EARLY
                late = PIN_ARRIVAL + nominal * LATE
                handle.write(f"{pin}\t{parent}\t{kind}\t{cell}\trise\t{early:.3f}\t{late:.3f}\n")


def build():
    tree = Tree()
    tree.add("clk_core", None, "source", "port", 0.0)
    tree.add("trunk/A", "clk_core", "node", "BUFx16f_ASAP7_75t_R", 0.0)
    tree.add("trunk/Y", "trunk/A", "node", "BUFx16f_ASAP7_75t_R", TRUNK)
    registers = []
    for tile in range(8):
        branch = f"branch{tile}"
        tree.add(f"{branch}/A", "trunk/Y", "node", "BUFx16f_ASAP7_75t_R", 0.0)
        tree.add(f"{branch}/Y", f"{branch}/A", "node", "BUFx16f_ASAP7_75t_R", BRANCH)
        gate = f"u_tile{tile}/u_root_gate/u_icg"
        tree.add(f"{gate}/CLK", f"{branch}/Y", "node", "ICGx8DC_ASAP7_75t_R", 0.0)
        tree.add(f"{gate}/GCLK", f"{gate}/CLK", "node", "ICGx8DC_ASAP7_75t_R", TILE_SHARED)
        for leaf in range(4):
            buffer = f"u_tile{tile}/leaf{leaf}"
            tree.add(f"{buffer}/A", f"{gate}/GCLK", "node", "BUFx16f_ASAP7_75t_R", 0.0)
            tree.add(f"{buffer}/Y", f"{buffer}/A", "node", "BUFx16f_ASAP7_75t_R", TILE_LEAF + leaf * TILE_LEAF_STEP)
            for sink in range(3):
                tree.add(f"{buffer}_reg{sink}/CLK", f"{buffer}/Y", "sink", "SDFHx1_ASAP7_75t_R", float(sink))
    tree.add("top/A", "trunk/Y", "node", "BUFx16f_ASAP7_75t_R", 0.0)
    tree.add("top/Y", "top/A", "node", "BUFx16f_ASAP7_75t_R", TOP_PORTS)
    for port in range(4):
        instance = f"u_loader/s_axis_reg{port}"
        tree.add(f"{instance}/CLK", "top/Y", "sink", "SDFHx1_ASAP7_75t_R", float(port))
        registers.append((instance, "capture"))
        instance = f"u_collector/m_axis_reg{port}"
        tree.add(f"{instance}/CLK", "top/Y", "sink", "SDFHx1_ASAP7_75t_R", float(port))
        registers.append((instance, "launch"))
    tree.add("sram/A", "trunk/Y", "node", "BUFx16f_ASAP7_75t_R", 0.0)
    tree.add("sram/Y", "sram/A", "node", "BUFx16f_ASAP7_75t_R", TOP_SRAM)
    for name in ("u_q0", "u_k0", "u_v0", "u_r0"):
        tree.add(f"{name}/u_ram/clk", "sram/Y", "sink", "fakeram_256x128", 0.0)
    return tree, registers


# name: (pushed pins and their extra nominal delay, corners pushed,
# expected failing figure)
FAULTS = {
    "window_late": ([("u_loader/s_axis_reg2/CLK", 25.0)], "SS TT FF", "port register window"),
    "window_early": ([("u_collector/m_axis_reg1/CLK", -35.0)], "SS TT FF", "port register window"),
    "block_insertion": ([("u_tile3/leaf1/Y", 40.0)], "SS TT FF", "insertion, block pin to any sink"),
    "block_skew": ([("u_tile5/leaf0_reg1/CLK", -90.0)], "SS TT FF", "skew within u_tile5 at SS"),
    "shared_path": ([("u_tile2/u_root_gate/u_icg/GCLK", 25.0)], "SS TT FF", "shared path, block pin to common point"),
    "skew": ([("sram/Y", -90.0)], "SS TT FF", "skew across the block at SS"),
    "skew_fast": ([("u_tile4/leaf2_reg0/CLK", -140.0)], "FF", "skew within u_tile4 at FF"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    tree, registers = build()
    for corner, scale in CORNERS.items():
        tree.write(os.path.join(arguments.out, f"clean.{corner}.tsv"), [], scale)
    for name, (pushed, corners, figure) in FAULTS.items():
        for corner, scale in CORNERS.items():
            tree.write(os.path.join(arguments.out, f"bad_{name}.{corner}.tsv"),
                       pushed if corner in corners.split() else [], scale)
        with open(os.path.join(arguments.out, f"bad_{name}.expect"), "w") as handle:
            handle.write(figure + "\n")
    with open(os.path.join(arguments.out, "port_registers.tsv"), "w") as handle:
        handle.write("instance\tside\n")
        for instance, side in registers:
            handle.write(f"{instance}\t{side}\n")


if __name__ == "__main__":
    main()
