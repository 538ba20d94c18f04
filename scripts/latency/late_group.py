#!/usr/bin/env python3
# ------------------------------------------------------------------
# late_group.py
# Trace copy with one group one cycle over the limit
# ------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from group_latency import PROBE, TOP, measure
from vcd_samples import force, samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=44)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    groups, errors = measure(arguments.source)
    if errors or not groups:
        print("late_group: the source trace does not measure cleanly")
        return 1

    # result SRAM pins by sample, to find a quiet stretch after the write
    clock = TOP + ".clk_core"
    pins = [PROBE + "r%d_ce" % bank for bank in range(2)]
    enables = [values for time, values in samples(arguments.source, clock, pins)]
    times = [time for time, values in samples(arguments.source, clock, [])]

    # The write of pixel 8g+7 moves later, so that the group takes one
    # cycle more than the limit. Its old cycle writes pixel 8g+6 again.
    for entry in sorted(groups, key=lambda entry: -entry["latency"]):
        delay = arguments.limit + 1 - entry["latency"]
        write = times.index(entry["time"])
        bank = entry["bank"]
        if delay < 1 or write + delay + 1 >= len(enables):
            continue
        if any(enables[sample][bank] for sample in range(write + 1, write + delay + 1)):
            continue
        pixel = 8 * entry["group"] + 7
        forces = {
            (PROBE + "r%d_addr" % bank, write): pixel - 1,
            (PROBE + "last_pixel_written", write): 0,
            (PROBE + "r%d_ce" % bank, write + delay): 1,
            (PROBE + "r%d_we" % bank, write + delay): 1,
            (PROBE + "r%d_addr" % bank, write + delay): pixel,
            (PROBE + "last_pixel_written", write + delay): 1,
        }
        force(arguments.source, arguments.target, clock, forces)
        print("late_group: row %d (bank %d) group %d moved from %d to %d cycles"
              % (entry["row"], bank, entry["group"], entry["latency"], entry["latency"] + delay))
        return 0

    print("late_group: no group with a quiet result SRAM after its last write")
    return 1


if __name__ == "__main__":
    sys.exit(main())
