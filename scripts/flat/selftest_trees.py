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

    def write(self, path, pushed):
        with open(path, "w") as handle:
            handle.write("pin\tparent\tkind\tcell\ttransition\tearly_ps\tlate_ps\n")
            extra = {}
            for pin, parent, kind, cell, _ in self.rows:
                extra[pin] = extra.get(parent, 0.0) + sum(delay for name, delay in pushed if name == pin)
                nominal = self.nominal[pin] + extra[pin]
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


# name: (pushed pins and their extra nominal delay, expected failing figure)
FAULTS = {
    "window_late": ([("u_loader/s_axis_reg2/CLK", 25.0)], "port register window"),
    "window_early": ([("u_collector/m_axis_reg1/CLK", -35.0)], "port register window"),
    "block_insertion": ([("u_tile3/leaf1/Y", 40.0)], "insertion, block pin to any sink"),
    "block_skew": ([("u_tile5/leaf0_reg1/CLK", -55.0)], "skew within the block"),
    "top_share": ([("branch6/Y", 30.0)], "top's share, clock pin to block pin"),
    "shared_path": ([("u_tile2/u_root_gate/u_icg/GCLK", 25.0)], "shared path, block pin to common point"),
    "skew": ([("sram/Y", -60.0)], "skew across the block"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    tree, registers = build()
    tree.write(os.path.join(arguments.out, "clean.tsv"), [])
    for name, (pushed, figure) in FAULTS.items():
        tree.write(os.path.join(arguments.out, f"bad_{name}.tsv"), pushed)
        with open(os.path.join(arguments.out, f"bad_{name}.expect"), "w") as handle:
            handle.write(figure + "\n")
    with open(os.path.join(arguments.out, "port_registers.tsv"), "w") as handle:
        handle.write("instance\tside\n")
        for instance, side in registers:
            handle.write(f"{instance}\t{side}\n")


if __name__ == "__main__":
    main()
