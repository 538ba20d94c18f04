#!/usr/bin/env python3
# ------------------------------------------------------------------
# activity_saif.py
# Pin activity SAIF from the simulator's toggle counts
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

WINDOW = re.compile(r"^POWER WINDOW PASS (\S+) from (\d+) ps to (\d+) ps", re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[.(){},]")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


# ------------------------------------------------------------------
# Toggle counts
# ------------------------------------------------------------------
def decode(name):
    return re.sub(r"__0([0-9a-fA-F]{2})", lambda match: chr(int(match.group(1), 16)), name)


# Counts of one module are summed over its copies, since the simulator
# writes one point per module and net.
def read_counts(path):
    counts = {}
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            key, _, value = line.rstrip("\n").rpartition("' ")
            fields = dict(item.split("\x02", 1) for item in key[3:].split("\x01") if "\x02" in item)
            if fields.get("t") != "toggle" or not fields.get("page", "").startswith("v_toggle/"):
                continue
            module = fields["page"][len("v_toggle/"):]
            name, _, direction = fields["o"].rpartition(":")
            if direction not in ("0->1", "1->0"):
                continue
            bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
            net = f"{decode(bit.group(1))}\\[{bit.group(2)}\\]" if bit else decode(name)
            counts[(module, net)] = counts.get((module, net), 0) + int(value)
    if not counts:
        sys.exit(f"{path}: no toggle counts")
    return counts


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
def saif_key(token, widths):
    if token.startswith("\\"):
        return [token[1:]]
    if "'" in token:
        return []
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", token)
    if match:
        return [f"{match.group(1)}\\[{match.group(2)}\\]"]
    if token in widths:
        high, low = widths[token]
        step = -1 if high >= low else 1
        return [f"{token}\\[{bit}\\]" for bit in range(high, low + step, step)]
    return [token]


def connections(text, widths):
    tokens = TOKEN.findall(text)
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != ".":
            index += 1
            continue
        pin = tokens[index + 1]
        depth = 0
        nets = []
        index += 2
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
                if depth == 0:
                    break
            elif token != ",":
                nets.extend(saif_key(token, widths) or [None])
        pins[pin] = nets
    return pins


def read_netlist(path):
    modules = {}
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        header, _, rest = body.partition(";")
        name = header.split("(")[0].strip()
        widths = {}
        ports = []
        instances = []
        for statement in rest.split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                names = [item.strip() for item in declaration.group(4).split(",") if item.strip()]
                for item in names:
                    if declaration.group(2) is not None:
                        widths[item] = (int(declaration.group(2)), int(declaration.group(3)))
                    if declaration.group(1) != "wire":
                        ports.append(item)
                continue
            instance = INSTANCE.match(statement)
            if instance:
                instances.append((instance.group(1), instance.group(2), instance.group(3)))
        modules[name] = {"widths": widths, "ports": ports, "instances": instances}
    for module in modules.values():
        module["instances"] = [(cell, name, connections(text, module["widths"]))
                               for cell, name, text in module["instances"]]
    return modules


# ------------------------------------------------------------------
# SAIF for the STA
# ------------------------------------------------------------------
# Names reach the STA with their bus brackets escaped, so the SAIF holds
# each bracket behind one backslash and no divider inside a name.
def sta_name(name):
    if name.startswith("\\"):
        name = name[1:]
    if "/" in name:
        sys.exit(f"name {name} holds a divider, the netlist was not prepared")
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_names(pin, nets):
    if len(nets) == 1:
        return [pin]
    return [f"{pin}\\[{bit}\\]" for bit in range(len(nets) - 1, -1, -1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default="fascia_attn")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    counts = read_counts(args.counts)
    window = WINDOW.search(args.log.read_text()) if args.log.is_file() else None
    if not window:
        sys.exit(f"{args.log}: no POWER WINDOW PASS line")
    duration = int(window.group(3)) - int(window.group(2))
    if duration <= 0:
        sys.exit(f"{args.log}: empty window")

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    copies = {args.top: 1}
    for module in modules.values():
        for cell, _, _ in module["instances"]:
            if cell in modules:
                copies[cell] = copies.get(cell, 0) + 1

    # Pins of one module copy
    totals = {"pins": 0, "missing": 0}
    out = open(args.output, "w")

    # The counts hold no time at 1, so every net is given a duty of one half.
    high = duration // 2

    def entry(lines, name, module_name, net):
        totals["pins"] += 1
        toggles = counts.get((module_name, net)) if net is not None else None
        if toggles is None:
            totals["missing"] += 1
            return
        toggles = round(toggles / copies[module_name])
        lines.append(f"({name} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")

    # A NET group may not be empty
    def write_nets(lines):
        if lines:
            out.write("(NET\n")
            out.writelines(lines)
            out.write(")\n")

    # Ports of a hierarchical copy are not leaf pins and are left out
    def write_module(module_name, top=False):
        module = modules[module_name]
        if top:
            lines = []
            for port in module["ports"]:
                for net in saif_key(port, module["widths"]):
                    entry(lines, net, module_name, net)
            write_nets(lines)
        for cell, name, pins in module["instances"]:
            out.write(f"(INSTANCE {sta_name(name)}\n")
            if cell in modules:
                write_module(cell)
            else:
                lines = []
                for pin, nets in pins.items():
                    for pin_name, net in zip(pin_names(pin, nets), nets):
                        entry(lines, pin_name, module_name, net)
                write_nets(lines)
            out.write(")\n")

    out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "activity_saif.py")\n'
              f"(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION {duration})\n")
    for part in args.scope.split("/"):
        out.write(f"(INSTANCE {part}\n")
    write_module(args.top, top=True)
    out.write(")\n" * len(args.scope.split("/")))
    out.write(")\n")
    out.close()

    share = totals["missing"] / max(totals["pins"], 1)
    print(f"{args.output}: window {duration} ps, {totals['pins']} pins, "
          f"{totals['missing']} without toggle counts ({100 * share:.2f}%)")


if __name__ == "__main__":
    main()
