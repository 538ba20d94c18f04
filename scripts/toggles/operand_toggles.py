#!/usr/bin/env python3
# ------------------------------------------------------------------
# operand_toggles.py
# Multiplier operand toggles on masked and invalid keys
# ------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "latency"))
from vcd_samples import TraceError, bench_summary, samples

TOP = "fascia_attn_trace"
TILES = 8
MULTIPLIERS = (
    ("dot", "key_p", ("q_operand", "k_operand")),
    ("scale", "key_d1", ("dot_sum", "scale_work")),
    ("pv", "key_s2", ("weight", "v_max")),
)
FIELDS = ["clk_en", "rst_q", "key_p", "key_d1", "key_s2",
          "q_operand", "k_operand", "dot_sum", "scale_work", "weight", "v_max"]
SHOWN_EVENTS = 10


def signal_names():
    return ["%s.tile%d.%s" % (TOP, tile, field) for tile in range(TILES) for field in FIELDS]


def index(tile, field):
    return tile * len(FIELDS) + FIELDS.index(field)


class Count:
    def __init__(self):
        self.examined = 0
        self.running = 0
        self.masked = 0
        self.valid = 0
        self.toggles = 0


def count_toggles(path):
    """Compare each operand after every cycle in which the stage feeding
    it holds no valid key of the lane, with the assertion's sampling."""
    counts = dict(((tile, name), Count()) for tile in range(TILES) for name, _, _ in MULTIPLIERS)
    events = []
    errors = []
    reset_seen = [False] * TILES
    previous = None
    pairs = 0

    for time, values in samples(path, TOP + ".clk_core", signal_names()):
        for tile in range(TILES):
            if values[index(tile, "rst_q")] == 0:
                reset_seen[tile] = True
        if previous is not None:
            pairs += 1
            for tile in range(TILES):
                armed = (reset_seen[tile] and previous[index(tile, "rst_q")] == 1
                         and values[index(tile, "rst_q")] == 1)
                if not armed:
                    continue
                for name, valid, operands in MULTIPLIERS:
                    count = counts[(tile, name)]
                    if previous[index(tile, valid)]:
                        count.valid += 1
                        continue
                    count.examined += 1
                    if previous[index(tile, "clk_en")]:
                        count.running += 1
                    if any(previous[index(other, valid)] for other in range(TILES) if other != tile):
                        count.masked += 1
                    for operand in operands:
                        before = previous[index(tile, operand)]
                        after = values[index(tile, operand)]
                        if before is None or after is None:
                            errors.append("tile %d %s unknown at %d ps" % (tile, operand, time))
                            continue
                        bits = (before ^ after).bit_count()
                        if bits:
                            count.toggles += bits
                            events.append("tile %d %s: %s toggles %d bits at %d ps"
                                          % (tile, name, operand, bits, time))
        previous = values

    if pairs == 0:
        errors.append("no clock edges in the trace")
    bench_rows, bench_cycles = bench_summary(path)
    if pairs + 1 != bench_cycles:
        errors.append("trace holds %d cycles, the bench ran %d" % (pairs + 1, bench_cycles))
    for tile in range(TILES):
        if not reset_seen[tile]:
            errors.append("tile %d never in reset" % tile)
    return counts, events, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("traces", nargs="+")
    arguments = parser.parse_args()

    failed = False
    masked_by_build = collections.defaultdict(int)
    totals = collections.defaultdict(Count)
    print("%-24s %-6s %9s %9s %9s %9s %9s %7s" % ("trace", "mult", "valid", "examined", "clocked",
                                                  "masked", "min/tile", "toggles"))
    for path in arguments.traces:
        build = os.path.basename(os.path.dirname(path))
        label = os.path.join(build, os.path.splitext(os.path.basename(path))[0])
        try:
            counts, events, errors = count_toggles(path)
        except (OSError, TraceError, ValueError) as error:
            counts, events, errors = {}, [], [str(error)]

        for name, _, _ in MULTIPLIERS:
            tiles = [counts[(tile, name)] for tile in range(TILES)] if counts else []
            if not tiles:
                continue
            valid = sum(count.valid for count in tiles)
            examined = sum(count.examined for count in tiles)
            running = sum(count.running for count in tiles)
            masked = sum(count.masked for count in tiles)
            toggles = sum(count.toggles for count in tiles)
            least = min(count.running for count in tiles)
            print("%-24s %-6s %9d %9d %9d %9d %9d %7d" % (label, name, valid, examined, running,
                                                         masked, least, toggles))
            total = totals[(build, name)]
            total.valid += valid
            total.examined += examined
            total.running += running
            total.masked += masked
            total.toggles += toggles
            for tile, count in enumerate(tiles):
                masked_by_build[(build, name, tile)] += count.masked
                if count.running == 0:
                    errors.append("tile %d %s: no cycle without a valid key while clocked" % (tile, name))
            if toggles:
                errors.append("%s: %d operand bit toggles after cycles without a valid key" % (name, toggles))

        for event in events[:SHOWN_EVENTS]:
            print("  TOGGLE %s" % event)
        if len(events) > SHOWN_EVENTS:
            print("  TOGGLE ... %d more" % (len(events) - SHOWN_EVENTS))
        for error in errors:
            print("  ERROR %s" % error)
        failed = failed or bool(errors)

    # every lane must meet masked slots somewhere in each build
    print()
    print("%-8s %-6s %9s %9s %9s %9s %7s" % ("build", "mult", "valid", "examined", "clocked", "masked",
                                            "toggles"))
    for (build, name), total in sorted(totals.items()):
        print("%-8s %-6s %9d %9d %9d %9d %7d" % (build, name, total.valid, total.examined, total.running,
                                                total.masked, total.toggles))
    for (build, name, tile), masked in sorted(masked_by_build.items()):
        if masked == 0:
            print("  ERROR %s tile %d %s: no masked slot examined in any run" % (build, tile, name))
            failed = True
    if not totals:
        failed = True

    print()
    print("OPERAND TOGGLES %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
