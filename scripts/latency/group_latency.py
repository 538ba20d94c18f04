#!/usr/bin/env python3
# ------------------------------------------------------------------
# group_latency.py
# Group latency from key read to last result write
# ------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vcd_samples import TraceError, bench_summary, samples

TOP = "fascia_attn_trace"
PROBE = TOP + ".latency."
NAMES = [TOP + ".core_rst_n"] + [PROBE + name for name in (
    "k0_ce", "k0_we", "k0_addr", "k1_ce", "k1_we", "k1_addr",
    "r0_ce", "r0_we", "r0_addr", "r1_ce", "r1_we", "r1_addr",
    "last_key_out", "last_pixel_written", "row_window")]
GROUPS = 32


def measure(path):
    """Pair the cycle in which key 8g+7 leaves its SRAM with the cycle
    in which pixel 8g+7 is written, for every group of the trace."""
    groups = []
    errors = []
    key_cycles = set()
    key_flags = set()
    write_cycles = set()
    write_flags = set()
    fresh = [[False] * 256 for bank in range(2)]
    pending = [collections.deque(), collections.deque()]
    next_group = [0, 0]
    row_count = [0, 0]
    reset_seen = False
    cycle = -1

    for time, values in samples(path, TOP + ".clk_core", NAMES):
        cycle += 1
        (core_rst_n, k0_ce, k0_we, k0_addr, k1_ce, k1_we, k1_addr, r0_ce, r0_we, r0_addr,
         r1_ce, r1_we, r1_addr, last_key_out, last_pixel_written, row_window) = values
        if None in values:
            if reset_seen:
                errors.append("unknown value at %d ps" % time)
            continue

        # rows in flight are lost at a core reset
        if not core_rst_n:
            reset_seen = True
            for bank in range(2):
                pending[bank].clear()
                next_group[bank] = 0
            continue
        if not reset_seen:
            continue

        if last_key_out:
            key_flags.add(cycle)
        if last_pixel_written:
            write_flags.add(cycle)

        # key reads, first one of each word after it was written
        for bank, (ce, we, addr) in enumerate(((k0_ce, k0_we, k0_addr), (k1_ce, k1_we, k1_addr))):
            if ce and we:
                fresh[bank][addr] = True
            elif ce and fresh[bank][addr]:
                fresh[bank][addr] = False
                if addr % 8 == 7:
                    group = addr // 8
                    if group != next_group[bank]:
                        errors.append("bank %d: group %d follows group %d at %d ps"
                                      % (bank, group, next_group[bank] - 1, time))
                    next_group[bank] = (group + 1) % GROUPS
                    pending[bank].append((group, cycle + 1, row_window, row_count[bank]))
                    key_cycles.add(cycle + 1)

        # result writes of pixel 8g+7
        for bank, (ce, we, addr) in enumerate(((r0_ce, r0_we, r0_addr), (r1_ce, r1_we, r1_addr))):
            if not (ce and we and addr % 8 == 7):
                continue
            write_cycles.add(cycle)
            if not pending[bank]:
                errors.append("bank %d: pixel %d written at %d ps with no key out" % (bank, addr, time))
                continue
            group, key_cycle, window, row = pending[bank].popleft()
            if addr != 8 * group + 7:
                errors.append("bank %d: pixel %d written for group %d at %d ps" % (bank, addr, group, time))
            groups.append({"bank": bank, "row": row, "group": group, "window": window,
                           "latency": cycle - key_cycle, "time": time})
            if group == GROUPS - 1:
                row_count[bank] += 1

    if not reset_seen:
        errors.append("no core reset in the trace")

    # the trace must cover the whole bench run
    bench_rows, bench_cycles = bench_summary(path)
    if cycle + 1 != bench_cycles:
        errors.append("trace holds %d cycles, the bench ran %d" % (cycle + 1, bench_cycles))
    measured_rows = sum(1 for entry in groups if entry["group"] == GROUPS - 1)
    if measured_rows != bench_rows:
        errors.append("%d rows measured, the bench checked %d" % (measured_rows, bench_rows))
    for bank in range(2):
        for group, key_cycle, window, row in pending[bank]:
            errors.append("bank %d: group %d of a row has no result write" % (bank, group))
        if next_group[bank] != 0:
            errors.append("bank %d: last row stops after group %d" % (bank, next_group[bank] - 1))

    # the design's own monitor flags must mark the same cycles
    if key_cycles != key_flags:
        errors.append("last_key_out differs from the key reads in %d cycles" % len(key_cycles ^ key_flags))
    if write_cycles != write_flags:
        errors.append("last_pixel_written differs from the result writes in %d cycles"
                      % len(write_cycles ^ write_flags))
    return groups, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=44)
    parser.add_argument("traces", nargs="+")
    arguments = parser.parse_args()

    failed = False
    print("%-24s %6s %6s %6s %6s  %s" % ("trace", "rows", "groups", "min", "max", "limit"))
    results = {}
    for path in arguments.traces:
        label = os.path.join(os.path.basename(os.path.dirname(path)),
                             os.path.splitext(os.path.basename(path))[0])
        try:
            groups, errors = measure(path)
        except (OSError, TraceError, ValueError) as error:
            groups, errors = [], [str(error)]
        results[label] = groups
        latencies = [entry["latency"] for entry in groups]
        if not groups:
            errors.append("no groups measured")
        rows = sum(1 for entry in groups if entry["group"] == GROUPS - 1)
        if groups:
            print("%-24s %6d %6d %6d %6d  %d" % (label, rows, len(groups), min(latencies),
                                                 max(latencies), arguments.limit))
        else:
            print("%-24s %6s %6s %6s %6s  %d" % (label, "-", "-", "-", "-", arguments.limit))
        for entry in groups:
            if entry["latency"] > arguments.limit:
                errors.append("row %d (bank %d) group %d: %d cycles, above %d (write at %d ps)"
                              % (entry["row"], entry["bank"], entry["group"], entry["latency"],
                                 arguments.limit, entry["time"]))
        for error in errors:
            print("  ERROR %s" % error)
        failed = failed or bool(errors)

    # distribution by window
    print()
    print("%-24s %6s %6s  %s" % ("trace", "window", "groups", "latency: groups"))
    for label, groups in results.items():
        by_window = collections.defaultdict(collections.Counter)
        for entry in groups:
            by_window[entry["window"]][entry["latency"]] += 1
        for window in sorted(by_window):
            counts = by_window[window]
            spread = ", ".join("%d: %d" % (latency, counts[latency]) for latency in sorted(counts))
            print("%-24s %6d %6d  %s" % (label, window, sum(counts.values()), spread))

    print()
    print("GROUP LATENCY %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
