#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_budget.py
# Flat insertion, skew and port register window
# ------------------------------------------------------------------

import argparse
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


def worst_skew(order, members):
    """Largest late(a) - early(b) - common(a, b) over sinks a != b in members.

    The common part of two sinks is late minus early at their last shared
    pin, which reconvergence pessimism removal takes back."""
    best = (float("-inf"), None, None, None)
    summary = {}
    for node in reversed(order):
        if node.name in members:
            summary[node.name] = (node.late, node.name, node.early, node.name)
            continue
        latest = None
        earliest = None
        for child in node.children:
            if child.name not in summary:
                continue
            child_late, child_late_pin, child_early, child_early_pin = summary[child.name]
            if latest is not None:
                common = node.late - node.early
                for late, late_pin, early, early_pin in (
                        (latest[0], latest[1], child_early, child_early_pin),
                        (child_late, child_late_pin, earliest[0], earliest[1])):
                    skew = late - early - common
                    if skew > best[0]:
                        best = (skew, late_pin, early_pin, node.name)
            if latest is None or child_late > latest[0]:
                latest = (child_late, child_late_pin)
            if earliest is None or child_early < earliest[0]:
                earliest = (child_early, child_early_pin)
        if latest is not None:
            summary[node.name] = (latest[0], latest[1], earliest[0], earliest[1])
    return best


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True)
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--block-instance", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--insertion-limit", type=float, default=595.0)
    parser.add_argument("--block-insertion-limit", type=float, default=350.0)
    parser.add_argument("--top-share-limit", type=float, default=245.0)
    parser.add_argument("--shared-path-limit", type=float, default=80.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--block-skew-limit", type=float, default=80.0)
    parser.add_argument("--window", type=float, nargs=2, default=(550.0, 595.0))
    parser.add_argument("--no-port-registers", action="store_true",
                        help="a run on a block alone, which has no stream ports")
    arguments = parser.parse_args()

    nodes, order = read_tree(arguments.tree)
    source = order[0]
    missing = [node.name for node in order if node.late is None and node.kind != "node"]
    if missing:
        raise TreeError(f"{len(missing)} pins without a clock arrival, for example {missing[:3]}")
    for node in order:
        if node.late is None and node.children:
            raise TreeError(f"{node.name} has no clock arrival but drives the tree")
    inverted = [node.name for node in order if node.kind == "inverted_sink"]
    if inverted:
        raise TreeError(f"{len(inverted)} sinks launch on the falling source edge, for example {inverted[:3]}")
    pin_arrival = source.late

    sinks = [node for node in order if node.kind == "sink"]
    if not sinks:
        raise TreeError("the clock reaches no register")
    macros = set(arguments.macro)
    for node in sinks:
        node.group = "top"
        if node.cell in macros:
            node.group = "sram"
        for instance in arguments.block_instance:
            if node.name.startswith(instance + "/"):
                node.group = instance

    lines = []
    failures = []

    def judge(label, value, limit, unit="ps"):
        verdict = "PASS" if value <= limit else "FAIL"
        if verdict == "FAIL":
            failures.append(label)
        lines.append(f"  {label:<46} {value:>8.1f} {unit}   limit {limit:>6.1f}   {verdict}")

    def insertion(node):
        return node.late - pin_arrival

    # ------------------------------------------------------------------
    # Whole block
    # ------------------------------------------------------------------
    lines.append(f"clock {source.name}: {len(sinks)} sinks, pin arrival {pin_arrival:.1f} ps, figures from "
                 "the pin, late with derate, skew as late minus early less the common path")
    latest = max(sinks, key=lambda node: node.late)
    earliest = min(sinks, key=lambda node: node.late)
    judge("insertion, clock pin to any sink", insertion(latest), arguments.insertion_limit)
    lines.append(f"    latest {latest.name}, earliest {earliest.name} at {insertion(earliest):.1f} ps")
    skew, late_pin, early_pin, point = worst_skew(order, {node.name for node in sinks})
    judge("skew across the block", skew, arguments.skew_limit)
    lines.append(f"    late {late_pin}, early {early_pin}, common to {point}")
    lines.append(f"    late arrivals alone spread {latest.late - earliest.late:.1f} ps")

    # ------------------------------------------------------------------
    # Block copies
    # ------------------------------------------------------------------
    pins = {}
    for instance in arguments.block_instance:
        members = [node for node in sinks if node.group == instance]
        if not members:
            raise TreeError(f"the clock reaches no register in {instance}")
        entries = [node for node in order if node.name.startswith(instance + "/")
                   and not (node.parent or "").startswith(instance + "/")]
        entry = min(entries, key=lambda node: node.late)
        pins[instance] = entry.late
        names = {node.name for node in members}
        lines.append(f"{instance}: {len(members)} sinks, clock pin taken at {entry.name} "
                     f"({len(entries)} loads inside)")
        judge("top's share, clock pin to block pin", entry.late - pin_arrival, arguments.top_share_limit)
        latest = max(members, key=lambda node: node.late)
        judge("insertion, block pin to any sink", latest.late - entry.late, arguments.block_insertion_limit)
        lines.append(f"    latest {latest.name}")
        shared = common_point(order, names)
        judge("shared path, block pin to common point", shared.late - entry.late, arguments.shared_path_limit)
        lines.append(f"    common point {shared.name} ({shared.cell})")
        skew, late_pin, early_pin, point = worst_skew(order, names)
        judge("skew within the block", skew, arguments.block_skew_limit)
        lines.append(f"    late {late_pin}, early {early_pin}, common to {point}")
        earliest = min(members, key=lambda node: node.late)
        lines.append(f"    late arrivals alone spread {latest.late - earliest.late:.1f} ps")
    if pins:
        spread = max(pins.values()) - min(pins.values())
        lines.append(f"spread of the {len(pins)} block clock pins: {spread:.1f} ps "
                     f"(from {min(pins, key=pins.get)} to {max(pins, key=pins.get)}), reported only")

    # ------------------------------------------------------------------
    # Own sinks and macros
    # ------------------------------------------------------------------
    for group, label in (("top", "own registers"), ("sram", "macro clock pins")):
        members = [node for node in sinks if node.group == group]
        if not members:
            lines.append(f"{label}: none")
            continue
        late = [insertion(node) for node in members]
        skew = worst_skew(order, {node.name for node in members})[0] if len(members) > 1 else 0.0
        lines.append(f"{label}: {len(members)} sinks, insertion {min(late):.1f} to {max(late):.1f} ps, "
                     f"skew among them {skew:.1f} ps")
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
        # A port that reaches a clock gate enable is captured by the gate,
        # so the gate's clock pin counts as a port register too.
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
        for instance in sorted(registers):
            if instance not in by_instance:
                raise TreeError(f"port register {instance} is not clocked by {source.name}")
            value = insertion(by_instance[instance])
            values.append(value)
            if instance in gates:
                lines.append(f"    clock gate {instance} captures a port, clock pin at {value:.1f} ps")
            if not low <= value <= high:
                outside.append((value, instance))
        verdict = "PASS" if not outside else "FAIL"
        if outside:
            failures.append("port register window")
        lines.append(f"port register window {low:.0f} to {high:.0f} ps: {len(values)} registers, "
                     f"late arrival {min(values):.1f} to {max(values):.1f} ps, "
                     f"mean {sum(values) / len(values):.1f} ps, {len(outside)} outside   {verdict}")
        for value, instance in sorted(outside)[:10]:
            lines.append(f"    {instance:<52} {value:7.1f} ps")
        if len(outside) > 10:
            lines.append(f"    and {len(outside) - 10} more")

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
