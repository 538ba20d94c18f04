#!/usr/bin/env python3
# ------------------------------------------------------------------
# flip_operand.py
# Trace copy with one operand bit flipped after a masked slot
# ------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "latency"))
from operand_toggles import MULTIPLIERS, TILES, TOP
from vcd_samples import force, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=int, default=3)
    parser.add_argument("--operand", default="weight")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    valid = next(key for name, key, operands in MULTIPLIERS if arguments.operand in operands)
    tile = "%s.tile%d." % (TOP, arguments.tile)
    others = ["%s.tile%d.%s" % (TOP, other, valid) for other in range(TILES) if other != arguments.tile]
    names = [tile + "rst_q", tile + "clk_en", tile + valid, tile + arguments.operand] + others
    trace = [values for time, values in samples(arguments.source, TOP + ".clk_core", names)]

    # The flipped bit stays until the operand's next load, which comes
    # with a valid key, so it is counted once.
    reset_seen = False
    for sample in range(len(trace) - 2):
        rst_q, clk_en, key, operand = trace[sample][:4]
        reset_seen = reset_seen or rst_q == 0
        masked = reset_seen and rst_q and clk_en and not key and any(trace[sample][4:])
        if masked and trace[sample + 1][0] and trace[sample + 1][3] == operand:
            flipped = operand ^ (1 << arguments.bit)
            force(arguments.source, arguments.target, TOP + ".clk_core",
                  {(tile + arguments.operand, sample + 1): flipped}, hold=True)
            print("flip_operand: tile %d %s bit %d flipped in sample %d, after a masked slot"
                  % (arguments.tile, arguments.operand, arguments.bit, sample + 1))
            return 0

    print("flip_operand: no masked slot of the lane in the trace")
    return 1


if __name__ == "__main__":
    sys.exit(main())
