#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_budget.py
# Flat insertion, balance skew and port register window
# ------------------------------------------------------------------

import argparse
import re
import sys


class TreeError(Exception):
    pass


class Node:
    __slots__ = ("name", "parent", "kind", "cell", "transition", "early", "late", "children", "group")

    def __init__(self, name, parent, kind, cell, transition, early, late):
        self.name = name
        self.parent = parent
        self.kind = kind
        self.cell = cell
        self.transition = transition
        self.early = early
        self.late = late
        self.children = []
        self.group = None


def read_tree(path):
    nodes = {}
    order = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pin", "parent", "kind", "cell", "transition", "early_ps", "late_ps"]:
            raise TreeError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise TreeError(f"{path}:{number}: unparsed line")
            name, parent, kind, cell, transition, early, late = fields
            early = float(early) if early != "-" else None
            late = float(late) if late != "-" else None
            node = Node(name, parent or None, kind, cell, transition, early, late)
            if name in nodes:
                raise TreeError(f"{path}:{number}: {name} listed twice")
            if node.parent is not None and node.parent not in nodes:
                raise TreeError(f"{path}:{number}: parent {node.parent} not listed before {name}")
            nodes[name] = node
            order.append(node)
            if node.parent is not None:
                nodes[node.parent].children.append(node)
    if not order or order[0].kind != "source":
        raise TreeError(f"{path}: no clock source on the first line")
    return nodes, order


def read_port_registers(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != ["instance", "side"]:
                    raise TreeError(f"{path}: unexpected header {fields}")
                continue
            if len(fields) != 2:
                raise TreeError(f"{path}:{number}: unparsed line")
            registers.setdefault(fields[0], set()).add(fields[1])
    return registers


def read_timer_skew(path, clock):
    """{check: (skew, launch, launch_ps, capture, capture_ps, uncertainty, crpr)} from report_clock_skew."""
    value = r"\s*(-?\d+(?:\.\d+)?)"
    patterns = (
        ("clock", re.compile(r"^Clock (\S+)$")),
        ("launch", re.compile(value + r" source latency (\S+) [\^v]$")),
        ("capture", re.compile(value + r" target latency (\S+) [\^v]$")),
        ("uncertainty", re.compile(value + r" clock uncertainty$")),
        ("crpr", re.compile(value + r" CRPR$")),
        ("rule", re.compile(r"^-+$")),
        ("total", re.compile(value + r" (setup|hold) skew$")),
    )
    found = {}
    parts = {}
    name = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for key, pattern in patterns:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise TreeError(f"{path}:{line_number}: unparsed line")
            if key == "clock":
                name = match.group(1)
                parts = {}
            elif key in ("launch", "capture"):
                parts[key] = (match.group(2), float(match.group(1)))
            elif key in ("uncertainty", "crpr"):
                parts[key] = float(match.group(1))
            elif key == "total":
                if len(parts) != 4:
                    raise TreeError(f"{path}:{line_number}: {match.group(2)} skew without its parts")
                if name != clock:
                    continue
                if match.group(2) in found:
                    raise TreeError(f"{path}:{line_number}: second {match.group(2)} skew for {clock}")
                launch, launch_ps = parts["launch"]
                capture, capture_ps = parts["capture"]
                # the timer prints the capture latency negated
                found[match.group(2)] = (float(match.group(1)), launch, launch_ps, capture, -capture_ps,
                                         parts["uncertainty"], parts["crpr"])
    for check in ("setup", "hold"):
        if check not in found:
            raise TreeError(f"{path}: no {check} skew for {clock}")
    return found


def corner_files(entries, option):
    files = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if not separator or not corner or not path:
            raise TreeError(f"{option} {entry}: expected CORNER=PATH")
        if corner in files:
            raise TreeError(f"{option} {corner} given twice")
        files[corner] = path
    return files


def latency(node):
    return (node.early + node.late) / 2


def common_point(order, members):
    """Deepest pin on the path to every sink in members."""
    count = {}
    for node in reversed(order):
        count[node.name] = (1 if node.name in members else 0) + sum(count[c.name] for c in node.children)
    node = order[0]
    while True:
        below = [child for child in node.children if count[child.name] == len(members)]
        if not below:
            return node
        node = below[0]


def checked_sinks(order, path, macros, block_instances):
    missing = [node.name for node in order if node.late is None and node.kind != "node"]
    if missing:
        raise TreeError(f"{path}: {len(missing)} pins without a clock arrival, for example {missing[:3]}")
    for node in order:
        if node.late is None and node.children:
            raise TreeError(f"{path}: {node.name} has no clock arrival but drives the tree")
    inverted = [node.name for node in order if node.kind == "inverted_sink"]
    if inverted:
        raise TreeError(f"{path}: {len(inverted)} sinks launch on the falling source edge, "
                        f"for example {inverted[:3]}")
    sinks = [node for node in order if node.kind == "sink"]
    if not sinks:
        raise TreeError(f"{path}: the clock reaches no register")
    for node in sinks:
        node.group = "top"
        if node.cell in macros:
            node.group = "sram"
        for instance in block_instances:
            if node.name.startswith(instance + "/"):
                node.group = instance
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", action="append", required=True, help="CORNER=PATH, slow corner among them")
    parser.add_argument("--timer-skew", action="append", default=[], help="CORNER=PATH of report_clock_skew")
    parser.add_argument("--slow-corner", default="SS")
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--block-instance", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--block-insertion-limit", type=float, default=350.0)
    parser.add_argument("--shared-path-limit", type=float, default=80.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--block-skew-limit", type=float, default=80.0)
    parser.add_argument("--window", type=float, nargs=2, default=(550.0, 595.0))
    parser.add_argument("--no-port-registers", action="store_true",
                        help="a run on a block alone, which has no stream ports")
    arguments = parser.parse_args()

    # ------------------------------------------------------------------
    # Trees by corner
    # ------------------------------------------------------------------
    tree_files = corner_files(arguments.tree, "--tree")
    skew_files = corner_files(arguments.timer_skew, "--timer-skew")
    slow = arguments.slow_corner
    if slow not in tree_files:
        raise TreeError(f"no tree at the slow corner {slow}")
    for corner in skew_files:
        if corner not in tree_files:
            raise TreeError(f"timer skew at {corner}, but no tree there")
    corners = list(tree_files)
    macros = set(arguments.macro)
    orders = {}
    sinks_by_corner = {}
    for corner, path in tree_files.items():
        orders[corner] = read_tree(path)[1]
        sinks_by_corner[corner] = checked_sinks(orders[corner], path, macros, arguments.block_instance)
    names = {node.name for node in sinks_by_corner[slow]}
    for corner in corners:
        other = {node.name for node in sinks_by_corner[corner]}
        if other != names:
            raise TreeError(f"sinks at {corner} differ from those at {slow}, "
                            f"for example {sorted(other ^ names)[:3]}")

    order = orders[slow]
    sinks = sinks_by_corner[slow]
    source = order[0]
    pin_arrival = source.late

    lines = []
    failures = []

    def judge(label, value, limit, unit="ps"):
        verdict = "PASS" if value <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(label)
        lines.append(f"  {label:<46} {value:>8.1f} {unit}   limit {limit:>6.1f}   {verdict}")

    def insertion(node):
        return node.late - pin_arrival

    counts = []
    for group, label in (("top", "own registers"), ("sram", "macro clock pins")):
        count = sum(1 for node in sinks if node.group == group)
        if count:
            counts.append(f"{label} {count}")
    blocks = sum(1 for node in sinks if node.group in arguments.block_instance)
    if blocks:
        counts.append(f"block registers {blocks}")
    dividers = sum(1 for node in order if node.kind == "divider")
    lines.append(f"clock {source.name}: {len(sinks)} sinks ({', '.join(counts)}), clock gates and "
                 f"{dividers} dividers not counted, corners {' '.join(corners)}")

    # ------------------------------------------------------------------
    # Insertion at the slow corner
    # ------------------------------------------------------------------
    lines.append(f"insertion at {slow}: late arrival with derate, from the clock pin at {pin_arrival:.1f} ps")
    latest = max(sinks, key=lambda node: node.late)
    earliest = min(sinks, key=lambda node: node.late)
    judge("insertion, clock pin to any sink", insertion(latest), arguments.insertion_limit)
    lines.append(f"    latest {latest.name}, earliest {earliest.name} at {insertion(earliest):.1f} ps")

    pins = {}
    for instance in arguments.block_instance:
        members = [node for node in sinks if node.group == instance]
        if not members:
            raise TreeError(f"the clock reaches no register in {instance}")
        entries = [node for node in order if node.name.startswith(instance + "/")
                   and not (node.parent or "").startswith(instance + "/")]
        entry = min(entries, key=lambda node: node.late)
        pins[instance] = entry.late
        lines.append(f"{instance}: {len(members)} sinks, clock pin taken at {entry.name} "
                     f"({len(entries)} loads inside)")
        lines.append(f"  {'top share, clock pin to block pin':<46} {entry.late - pin_arrival:>8.1f} ps   reported only")
        latest = max(members, key=lambda node: node.late)
        judge("insertion, block pin to any sink", latest.late - entry.late, arguments.block_insertion_limit)
        lines.append(f"    latest {latest.name}")
        shared = common_point(order, {node.name for node in members})
        judge("shared path, block pin to common point", shared.late - entry.late, arguments.shared_path_limit)
        lines.append(f"    common point {shared.name} ({shared.cell})")
    if pins:
        spread = max(pins.values()) - min(pins.values())
        lines.append(f"spread of the {len(pins)} block clock pins: {spread:.1f} ps "
                     f"(from {min(pins, key=pins.get)} to {max(pins, key=pins.get)}), reported only")

    for group, label in (("top", "own registers"), ("sram", "macro clock pins")):
        members = [node for node in sinks if node.group == group]
        if not members:
            lines.append(f"{label}: none")
            continue
        late = [insertion(node) for node in members]
        lines.append(f"{label}: {len(members)} sinks, insertion {min(late):.1f} to {max(late):.1f} ps")
        if group == "sram":
            for node in sorted(members, key=lambda node: node.name):
                lines.append(f"    {node.name:<40} late {insertion(node):7.1f} ps  "
                             f"early {node.early - pin_arrival:7.1f} ps")

    # ------------------------------------------------------------------
    # Port register window
    # ------------------------------------------------------------------
    low, high = arguments.window
    if arguments.no_port_registers:
        lines.append("port register window: not applicable, block alone")
    else:
        registers = read_port_registers(arguments.port_registers)
        if not registers:
            raise TreeError("no stream port registers found")
        # A port that reaches a clock gate enable ends at the gate, whose
        # clock pin stands in the tree as an inner node.
        by_instance = {}
        gates = set()
        for node in order[1:]:
            instance = node.name.rsplit("/", 1)[0]
            if node.kind == "sink":
                by_instance[instance] = node
            elif instance != (node.parent or "").rsplit("/", 1)[0] and instance not in by_instance:
                by_instance[instance] = node
                gates.add(instance)
        outside = []
        values = []
        gate_lines = []
        for instance in sorted(registers):
            if instance not in by_instance:
                raise TreeError(f"port register {instance} is not clocked by {source.name}")
            value = insertion(by_instance[instance])
            if instance in gates:
                gate_lines.append(f"    clock gate {instance} samples a port, clock pin at {value:.1f} ps")
                continue
            values.append(value)
            if not low <= value <= high:
                outside.append((value, instance))
        if not values:
            raise TreeError("no stream port register besides clock gates")
        verdict = "PASS" if not outside else "FAIL"
        if outside:
            failures.append("port register window")
        lines.append(f"port register window {low:.0f} to {high:.0f} ps at {slow}: {len(values)} registers, "
                     f"late arrival {min(values):.1f} to {max(values):.1f} ps, "
                     f"mean {sum(values) / len(values):.1f} ps, {len(outside)} outside   {verdict}")
        for value, instance in sorted(outside)[:10]:
            lines.append(f"    {instance:<52} {value:7.1f} ps")
        if len(outside) > 10:
            lines.append(f"    and {len(outside) - 10} more")
        if gate_lines:
            lines.append(f"  {len(gate_lines)} clock gates, reported only: a gate is not a register, and "
                         "flat-timing times its enable against the neighbour's clock")
            lines.extend(gate_lines)

    # ------------------------------------------------------------------
    # Balance skew at every corner
    # ------------------------------------------------------------------
    def balance(members):
        largest = max(members, key=latency)
        smallest = min(members, key=latency)
        mean = sum(latency(node) for node in members) / len(members)
        return latency(largest) - latency(smallest), largest, smallest, mean

    for corner in corners:
        corner_sinks = sinks_by_corner[corner]
        lines.append(f"balance skew at {corner}: latency midway between early and late arrival, "
                     "largest less smallest")
        skew, largest, smallest, mean = balance(corner_sinks)
        judge(f"skew across the block at {corner}", skew, arguments.skew_limit)
        lines.append(f"    largest {largest.name} at {latency(largest):.1f} ps, smallest {smallest.name} "
                     f"at {latency(smallest):.1f} ps, mean {mean:.1f} ps")
        for instance in arguments.block_instance:
            members = [node for node in corner_sinks if node.group == instance]
            skew, largest, smallest, mean = balance(members)
            judge(f"skew within {instance} at {corner}", skew, arguments.block_skew_limit)
            lines.append(f"    largest {largest.name} at {latency(largest):.1f} ps, "
                         f"smallest at {latency(smallest):.1f} ps, mean {mean:.1f} ps")
        if arguments.block_instance:
            for group, label in (("top", "own registers"), ("sram", "macro clock pins")):
                members = [node for node in corner_sinks if node.group == group]
                if members:
                    skew, largest, smallest, mean = balance(members)
                    lines.append(f"  {label}: latency {latency(smallest):.1f} to {latency(largest):.1f} ps, "
                                 f"mean {mean:.1f} ps, reported only")

    # ------------------------------------------------------------------
    # Timer's launch to capture skew
    # ------------------------------------------------------------------
    lines.append("launch to capture clock skew on timed paths, as report_clock_skew gives it with derates "
                 "and its CRPR term, less uncertainty, reported only")
    if not skew_files:
        lines.append("  no timer report given")
    for corner, path in skew_files.items():
        found = read_timer_skew(path, source.name)
        for check in ("setup", "hold"):
            total, launch, launch_ps, capture, capture_ps, uncertainty, crpr = found[check]
            lines.append(f"  {corner} {check:<5} {total - uncertainty:8.1f} ps   "
                         f"{total:.1f} ps with {uncertainty:.1f} ps uncertainty, CRPR {crpr:.1f} ps")
            lines.append(f"    launch {launch} at {launch_ps:.1f} ps, capture {capture} at {capture_ps:.1f} ps")

    lines.append("flat clock: " + ("FAIL (" + ", ".join(failures) + ")" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TreeError, OSError, ValueError) as error:
        print(f"flat clock: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
