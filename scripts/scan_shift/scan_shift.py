# ------------------------------------------------------------------
# scan_shift.py
# Scan shift bench writer and stream checker
# ------------------------------------------------------------------

import argparse
import json
import random
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^chain (\d+) (\w+)\[(\d+)\] (\w+)\[(\d+)\] (\d+) (odd|even)$")
POSITION = re.compile(r"^(\d+) (\d+) (\S+) (-?[\d.]+) (-?[\d.]+)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

CLOCKS = ("clk_core", "pclk")
HELD_HIGH = ("rst_core_n", "presetn", "scan_en")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------
def read_chains(path):
    chains = {}
    members = {}
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        summary = SUMMARY.match(line)
        position = POSITION.match(line)
        if summary:
            chain, in_bit, out_bit, length = (int(summary.group(i)) for i in (1, 3, 5, 6))
            if in_bit != chain or out_bit != chain:
                raise CheckError(f"{path}:{number}: chain {chain} on scan_in[{in_bit}], scan_out[{out_bit}]")
            if summary.group(7) != ("odd" if length % 2 else "even"):
                raise CheckError(f"{path}:{number}: length {length} marked {summary.group(7)}")
            chains[chain] = length
        elif position:
            members.setdefault(int(position.group(1)), []).append(int(position.group(2)))
            names.add(position.group(3).replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for chain, length in chains.items():
        if members.get(chain, []) != list(range(1, length + 1)):
            raise CheckError(f"{path}: chain {chain} lists {len(members.get(chain, []))} positions for length {length}")
    if set(members) - set(chains):
        raise CheckError(f"{path}: positions for chains without a summary line")
    return chains, names


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
def module_text(path, name):
    text = Path(path).read_text()
    match = re.search(r"^\s*module\s+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise CheckError(f"{path}: module {name} not found")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise CheckError(f"{path}: module {name} has no endmodule")
    return text[match.start():end]


def read_ports(text):
    ports = {}
    for line in text.splitlines():
        port = PORT.match(line)
        if port:
            high = int(port.group(2)) if port.group(2) else None
            low = int(port.group(3)) if port.group(3) else None
            ports[port.group(4)] = (port.group(1), high, low)
    return ports


def scan_flops(text):
    return {name.lstrip("\\") for cell, name in CELL.findall(text) if cell.startswith("SDF")}


# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------
def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    top_text = module_text(args.netlist, args.top)
    ports = read_ports(top_text)
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            raise CheckError(f"{args.netlist}: {args.top} has no {name} port")
    width = ports["scan_in"][1] - ports["scan_in"][2] + 1
    if ports["scan_out"][1] - ports["scan_out"][2] + 1 != width:
        raise CheckError("scan_in and scan_out differ in width")

    # expected chains: the design's own, then each tile's
    own, own_names = read_chains(args.chains)
    chains = {chain: {"length": length, "source": "own"} for chain, length in own.items()}
    listed = [(args.netlist, args.top, scan_flops(top_text), own_names)]
    if args.tile_chains:
        tile, tile_names = read_chains(args.tile_chains)
        tile_text = module_text(args.tile_netlist, args.tile_module)
        listed.append((args.tile_netlist, args.tile_module, scan_flops(tile_text), tile_names))
        for index in range(args.tiles):
            for chain, length in tile.items():
                bit = index * len(tile) + chain
                if bit in chains:
                    raise CheckError(f"scan bit {bit} claimed by a tile chain and by {args.chains}")
                chains[bit] = {"length": length, "source": f"tile {index} chain {chain}"}
    if sorted(chains) != list(range(width)):
        missing = sorted(set(range(width)) - set(chains))
        extra = sorted(set(chains) - set(range(width)))
        raise CheckError(f"chains do not cover scan_in[{width - 1}:0]: missing {missing}, extra {extra}")

    # the chain file must list exactly the netlist's scan flops
    for netlist, module, flops, names in listed:
        print(f"{module:<12} {len(flops):6d} scan flops in the netlist, {len(names):6d} in chains")
        if flops != names:
            unlisted, absent = sorted(flops - names), sorted(names - flops)
            raise CheckError(f"{netlist}: {len(unlisted)} scan flops of {module} not in its chain file "
                             f"{unlisted[:3]}, {len(absent)} listed flops not in the netlist {absent[:3]}")

    cycles = max(entry["length"] for entry in chains.values()) + args.bits
    generator = random.Random(args.seed)
    with open(out / "pattern.mem", "w") as handle:
        for _ in range(cycles):
            handle.write("".join(generator.choice("01") for _ in range(width)) + "\n")

    # port hookup
    hookup = []
    for name, (direction, high, low) in ports.items():
        if name in ("scan_in", "scan_out"):
            hookup.append(f".{name}({name})")
        elif direction != "input":
            continue
        elif name in CLOCKS:
            hookup.append(f".{name}(clock)")
        elif name in HELD_HIGH:
            hookup.append(f".{name}(1'b1)")
        else:
            size = 1 if high is None else abs(high - low) + 1
            hookup.append(f".{name}({size}'b0)")
    hookup = ",\n    ".join(hookup)

    (out / "bench.v").write_text(f"""\
// ------------------------------------------------------------------
// bench.v
// Scan shift bench, generated by scan_shift.py
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_bench;
  localparam CYCLES = {cycles};

  reg              clock = 1'b0;
  reg [{width - 1}:0]     scan_in = {width}'b0;
  wire [{width - 1}:0]    scan_out;
  reg [{width - 1}:0]     pattern [0:CYCLES - 1];
  integer          cycle;

  {args.top} dut (
    {hookup}
  );

  // scan_in changes with the clock low, scan_out is sampled before the edge
  initial begin
    $readmemb("{(out / 'pattern.mem').resolve()}", pattern);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")
    (out / "plan.json").write_text(json.dumps(
        {"width": width, "cycles": cycles, "chains": {str(bit): chains[bit] for bit in sorted(chains)}}, indent=1))
    print(f"{len(chains)} chains, {cycles} shift cycles, bench in {out}")
    return 0


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def read_run(path, plan):
    width = plan["width"]
    rows = []
    done = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT "):
            _, cycle, applied, observed = line.split()
            if int(cycle) != len(rows) or len(applied) != width or len(observed) != width:
                raise CheckError(f"{path}: malformed line: {line}")
            rows.append((applied[::-1], observed[::-1]))
    if not done or len(rows) != plan["cycles"]:
        raise CheckError(f"{path}: run ended after {len(rows)} of {plan['cycles']} cycles")
    return rows


def compare(rows, bit, length):
    # scan_out before edge n shows scan_in of edge n - length, inverted once per flop
    wrong = unknown = 0
    first = None
    for cycle in range(length, len(rows)):
        observed = rows[cycle][1][bit]
        expected = str(int(rows[cycle - length][0][bit]) ^ (length % 2))
        if observed not in "01":
            unknown += 1
        elif observed != expected:
            wrong += 1
        else:
            continue
        first = cycle if first is None else first
    return wrong, unknown, first


def measured_length(rows, bit, longest):
    for length in range(1, longest + 1):
        if compare(rows, bit, length)[:2] == (0, 0):
            return length
    return None


def check(args):
    plan = json.loads(Path(args.plan).read_text())
    runs = [read_run(path, plan) for path in args.runs]
    cycles = plan["cycles"]
    failures = 0
    lines = []

    lines.append(f"{'chain':>5}  {'length':>6}  {'measured':>8}  {'inv':>4}  {'bits':>5}  {'wrong':>5}  {'unknown':>7}  "
          f"{'differ':>6}  result  source")
    for bit_text, entry in plan["chains"].items():
        bit = int(bit_text)
        length = entry["length"]
        wrong = unknown = differ = 0
        for rows in runs:
            run_wrong, run_unknown, _ = compare(rows, bit, length)
            wrong += run_wrong
            unknown += run_unknown
        # two-state runs from different start states must agree once flushed
        for rows in runs[1:]:
            differ += sum(1 for cycle in range(length, cycles) if rows[cycle][1][bit] != runs[0][cycle][1][bit])
        measured = length
        if wrong or unknown:
            measured = measured_length(runs[0], bit, cycles - 64)
        result = "pass" if not (wrong or unknown or differ) else "FAIL"
        failures += result != "pass"
        lines.append(f"{bit:5d}  {length:6d}  {measured if measured else 'none':>8}  {'odd' if length % 2 else 'even':>4}  "
              f"{cycles - length:5d}  {wrong:5d}  {unknown:7d}  {differ:6d}  {result:<6}  {entry['source']}")

    runs_text = f"{len(runs)} run{'s' if len(runs) > 1 else ''}"
    if failures:
        lines.append(f"SCAN SHIFT FAIL: {failures} of {len(plan['chains'])} chains, {runs_text}")
    else:
        lines.append(f"SCAN SHIFT PASS: {len(plan['chains'])} chains, {cycles} cycles, {runs_text}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("bench")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--top", required=True)
    writer.add_argument("--chains", required=True)
    writer.add_argument("--tile-netlist")
    writer.add_argument("--tile-module", default="attn_tile")
    writer.add_argument("--tile-chains")
    writer.add_argument("--tiles", type=int, default=8)
    writer.add_argument("--bits", type=int, default=512)
    writer.add_argument("--seed", type=int, default=1)
    writer.add_argument("--out", required=True)

    checker = commands.add_parser("check")
    checker.add_argument("--plan", required=True)
    checker.add_argument("--report", required=True)
    checker.add_argument("runs", nargs="+")

    args = parser.parse_args()
    try:
        return bench(args) if args.command == "bench" else check(args)
    except (CheckError, OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
