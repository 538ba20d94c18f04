#!/usr/bin/env python3
# ------------------------------------------------------------------
# calibrate.py
# Liberty units and one-cell power calibration
# ------------------------------------------------------------------

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3}
HEADERS = ("time_unit", "voltage_unit", "current_unit", "leakage_power_unit", "capacitive_load_unit")
TOLERANCE = 0.01


def fail(message):
    print(f"POWER FAIL: calibration: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scale(text, base, where):
    match = re.fullmatch(rf"\s*([\d.eE+-]+)\s*([fpnumk]?){base}\s*", text, re.I)
    if not match:
        fail(f"{where}: unit '{text}' is not a multiple of {base}")
    prefix = match.group(2)
    if prefix not in PREFIX:
        prefix = prefix.lower()
    return float(match.group(1)) * PREFIX[prefix]


# ------------------------------------------------------------------
# Library headers
# ------------------------------------------------------------------
def read_header(path):
    text = read_text(path)
    library = re.search(r"\blibrary\s*\(", text)
    first_cell = re.search(r"\bcell\s*\(", text)
    if not library or not first_cell:
        fail(f"{path}: no library or cell group")
    head = re.sub(r"/\*.*?\*/", "", text[library.start():first_cell.start()], flags=re.S)
    for name in ("internal_power_unit", "energy_unit", "dynamic_power_unit"):
        if re.search(rf"\b{name}\b", head):
            fail(f"{path}: {name} is not read by the STA, the tables cannot be scaled by the headers")
    units = {}
    for name in HEADERS:
        if name == "capacitive_load_unit":
            match = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(\w+)\s*\)", head)
            if not match:
                fail(f"{path}: no capacitive_load_unit")
            units[name] = float(match.group(1)) * scale("1" + match.group(2), "f", path)
            continue
        match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]+)\"?\s*;", head)
        if not match:
            fail(f"{path}: no {name}")
        base = {"time_unit": "s", "voltage_unit": "V", "current_unit": "A", "leakage_power_unit": "W"}[name]
        units[name] = scale(match.group(1), base, f"{path} {name}")
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.eE+-]+)\s*;", head)
    if not voltage:
        fail(f"{path}: no nom_voltage")
    units["nom_voltage"] = float(voltage.group(1)) * units["voltage_unit"]
    # Liberty energy unit is capacitance times voltage squared
    units["energy_unit"] = units["capacitive_load_unit"] * units["voltage_unit"] ** 2
    return text, units


# ------------------------------------------------------------------
# Cell tables
# ------------------------------------------------------------------
def group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced group")


def groups(text, kind):
    return [group(text, match.start()) for match in re.finditer(rf"\b{kind}\s*\([^)]*\)\s*{{", text)]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][+-]?\d+)?", text.replace("\\", " "))]


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+?)\"?\s*;", text)
    return match.group(1).strip() if match else None


def table(text, kind):
    body = groups(text, kind)
    if len(body) != 1:
        fail(f"{len(body)} {kind} tables in one internal_power group")
    body = body[0]
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and values):
        fail(f"{kind} table without both indices")
    return numbers(index_1.group(1)), numbers(index_2.group(1)), numbers(values.group(1))


def cell_tables(text, cell_name, pin_name):
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)\s*{{", text)
    if not match:
        fail(f"no cell {cell_name}")
    cell = group(text, match.start())
    pins = [body for body in groups(cell, "pin") if re.match(rf"pin\s*\(\s*\"?{pin_name}\"?\s*\)", body)]
    if len(pins) != 1:
        fail(f"{cell_name} has no pin {pin_name}")
    powers = []
    for body in groups(pins[0], "internal_power"):
        rise = table(body, "rise_power")
        fall = table(body, "fall_power")
        if rise[:2] != fall[:2]:
            fail(f"{cell_name} rise and fall tables on different indices")
        powers.append({"pg": attribute(body, "related_pg_pin"), "related": attribute(body, "related_pin"),
                       "index_1": rise[0], "index_2": rise[1], "rise": rise[2], "fall": fall[2]})
    if not powers:
        fail(f"{cell_name} pin {pin_name} has no internal power")
    leakages = [{"pg": attribute(body, "related_pg_pin"), "when": attribute(body, "when"),
                 "value": float(attribute(body, "value"))} for body in groups(cell, "leakage_power")]
    return powers, leakages


def holds(when, state):
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ").replace("+", " or ")
    expression = expression.replace("|", " or ")
    for name, value in state.items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    return bool(eval(expression, {"__builtins__": {}}))


# ------------------------------------------------------------------
# Units step
# ------------------------------------------------------------------
def units_step(args):
    headers = {}
    for path in args.libs:
        headers[path] = read_header(path)[1]
    command = headers[args.libs[0]]
    if args.cell_lib not in headers:
        fail(f"{args.cell_lib} is not among the libraries read")
    text, cell_units = read_header(args.cell_lib)
    powers, leakages = cell_tables(text, args.cell, args.output_pin)

    # Slew and load on a table point of every internal power group
    index_1, index_2 = powers[0]["index_1"], powers[0]["index_2"]
    if any(power["index_1"] != index_1 or power["index_2"] != index_2 for power in powers):
        fail(f"{args.cell} internal power groups on different indices")
    slew_index, load_index = 2, 3
    slew = index_1[slew_index] * cell_units["time_unit"]
    load = index_2[load_index] * cell_units["capacitive_load_unit"]
    per_pg = {}
    for power in powers:
        point = slew_index * len(index_2) + load_index
        energy = (power["rise"][point] + power["fall"][point]) * cell_units["energy_unit"]
        per_pg[power["pg"]] = per_pg.get(power["pg"], 0.0) + energy
    cycle_energy = sum(per_pg.values())

    # Quiet inverter held at 0, so its output is at 1
    quiet = {}
    for leakage in leakages:
        if leakage["when"] and holds(leakage["when"], {args.input_pin: 0, args.output_pin: 1}):
            quiet[leakage["pg"]] = quiet.get(leakage["pg"], 0.0) + leakage["value"]
    if not quiet:
        fail(f"{args.cell} has no leakage for the input at 0")
    quiet_leakage = sum(quiet.values()) * cell_units["leakage_power_unit"]

    # Clocked inverter at the clk_core period, data inverter from a SAIF
    period = args.clk_core_ns * 1e-9
    cycles = 1000
    data_toggles = 1000
    duration_ps = round(cycles * args.clk_core_ns * 1000)
    clock_density = 2.0 / period
    data_density = data_toggles / (duration_ps * 1e-12)
    voltage = cell_units["nom_voltage"]
    expected = {
        "u_clock": {"internal": cycle_energy * clock_density / 2, "switching": 0.5 * load * voltage ** 2 * clock_density},
        "u_data": {"internal": cycle_energy * data_density / 2, "switching": 0.5 * load * voltage ** 2 * data_density},
        "u_quiet": {"internal": 0.0, "switching": 0.0, "leakage": quiet_leakage},
    }

    folder = args.output.parent
    folder.mkdir(parents=True, exist_ok=True)
    time_unit = command["time_unit"]
    cap_unit = command["capacitive_load_unit"]
    (folder / "calibration.v").write_text(
        "module power_calibration (clk, data, quiet, clock_out, data_out, quiet_out);\n"
        "  input clk, data, quiet;\n  output clock_out, data_out, quiet_out;\n"
        f"  {args.cell} u_clock (.{args.input_pin}(clk), .{args.output_pin}(clock_out));\n"
        f"  {args.cell} u_data (.{args.input_pin}(data), .{args.output_pin}(data_out));\n"
        f"  {args.cell} u_quiet (.{args.input_pin}(quiet), .{args.output_pin}(quiet_out));\n"
        "endmodule\n")
    half = duration_ps // 2
    (folder / "calibration.saif").write_text(
        f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n'
        f"(DURATION {duration_ps})\n(INSTANCE power_calibration\n(NET\n"
        f"(data (T0 {duration_ps - half}) (T1 {half}) (TZ 0) (TX 0) (TB 0) (TC {data_toggles}))\n"
        f"(quiet (T0 {duration_ps}) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))\n)\n)\n)\n")
    args.output.write_text(
        "# Generated by scripts/power/calibrate.py from the Liberty headers\n"
        f"set power_clk_core_period {args.clk_core_ns * 1e-9 / time_unit:.6g}\n"
        f"set power_pclk_period     {args.pclk_ns * 1e-9 / time_unit:.6g}\n"
        f"set power_slew            {slew / time_unit:.6g}\n"
        f"set power_load            {load / cap_unit:.6g}\n")
    (folder / "expected.json").write_text(json.dumps({
        "headers": headers, "command": command, "cell": args.cell, "cell_lib": args.cell_lib,
        "slew": slew, "load": load, "voltage": voltage, "clk_core_ns": args.clk_core_ns,
        "cycle_energy": cycle_energy, "per_pg": per_pg, "expected": expected}, indent=1))

    print(f"command units from {args.libs[0]}: time {time_unit:g} s, capacitance {cap_unit:g} F")
    print(f"clk_core {args.clk_core_ns} ns is {args.clk_core_ns * 1e-9 / time_unit:.6g} time units")
    print(f"{args.cell} energy per cycle at {slew * 1e12:g} ps, {load * 1e15:g} fF: "
          + ", ".join(f"{pg} {1e15 * value:.6f} fJ" for pg, value in per_pg.items()))


# ------------------------------------------------------------------
# Check step
# ------------------------------------------------------------------
def power_of_ten(value):
    if value <= 0.0 or not math.isfinite(value):
        return None
    exponent = round(math.log10(value))
    return 10.0 ** exponent if abs(value / 10.0 ** exponent - 1.0) <= TOLERANCE else None


def check_step(args):
    reference = json.loads(args.expected.read_text())
    log = args.log.read_text() if args.log.is_file() else ""
    if "POWER CALIBRATION END" not in log:
        fail(f"{args.log} incomplete")
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors:
        fail(errors[0])

    # Command units as read by the STA
    reported_units = dict(re.findall(r"^\s*(time|capacitance)\s+(\S+)\s*$", log, re.M))
    if set(reported_units) != {"time", "capacitance"}:
        fail("no report_units lines")
    time_unit = scale(reported_units["time"], "s", "report_units time")
    cap_unit = scale(reported_units["capacitance"], "F", "report_units capacitance")
    command = reference["command"]
    for name, seen, declared in (("time", time_unit, command["time_unit"]),
                                 ("capacitance", cap_unit, command["capacitive_load_unit"])):
        if abs(seen / declared - 1.0) > 1e-6:
            fail(f"STA command {name} unit {seen:g} differs from the first library's {declared:g}")

    reported = {}
    for match in re.finditer(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(u_\w+)\s*$", log, re.M):
        reported[match.group(5)] = {"internal": float(match.group(1)), "switching": float(match.group(2)),
                                    "leakage": float(match.group(3))}
    lines = [f"{'instance':<10}{'kind':<11}{'hand W':>14}{'STA W':>14}{'hand/STA':>11}"]
    factors = {}
    failures = []
    for instance, values in reference["expected"].items():
        if instance not in reported:
            fail(f"no power line for {instance}")
        for kind, hand in values.items():
            seen = reported[instance][kind]
            if hand == 0.0:
                if seen != 0.0:
                    failures.append(f"{instance} {kind} {seen:g} W where none is expected")
                lines.append(f"{instance:<10}{kind:<11}{hand:>14.6e}{seen:>14.6e}{'-':>11}")
                continue
            factor = hand / seen if seen else float("inf")
            factors[(instance, kind)] = factor
            lines.append(f"{instance:<10}{kind:<11}{hand:>14.6e}{seen:>14.6e}{factor:>11.5f}")

    # Only internal power may carry a unit factor, and the same one on every cell
    for (instance, kind), factor in factors.items():
        if kind != "internal" and abs(factor - 1.0) > TOLERANCE:
            failures.append(f"{instance} {kind} factor {factor:.5g}, hand and STA disagree")
    internal = [factor for (instance, kind), factor in factors.items() if kind == "internal"]
    if max(internal) / min(internal) - 1.0 > TOLERANCE:
        failures.append("internal power factors differ between the clocked and the annotated cell: "
                        + ", ".join(f"{factor:.5g}" for factor in internal))
    decade = power_of_ten(sum(internal) / len(internal))
    if decade is None:
        failures.append(f"internal power factor {sum(internal) / len(internal):.5g} is no unit step")

    report = [f"Power calibration, {reference['cell']} from {reference['cell_lib']}", "",
              f"{'library':<60}{'time':>8}{'voltage':>9}{'current':>9}{'leakage':>9}{'cap':>9}{'energy':>9}"]
    for path, units in reference["headers"].items():
        report.append(f"{Path(path).name:<60}{units['time_unit']:>8.0e}{units['voltage_unit']:>9.0e}"
                      f"{units['current_unit']:>9.0e}{units['leakage_power_unit']:>9.0e}"
                      f"{units['capacitive_load_unit']:>9.0e}{units['energy_unit']:>9.0e}")
    report += ["", f"STA command units: time {reported_units['time']}, capacitance {reported_units['capacitance']}",
               f"slew {1e12 * reference['slew']:g} ps, load {1e15 * reference['load']:g} fF, "
               f"supply {reference['voltage']:g} V, clk_core {reference['clk_core_ns']} ns",
               "energy per cycle: " + ", ".join(f"{pg} {1e15 * value:.6f} fJ"
                                                for pg, value in reference["per_pg"].items()), ""]
    report += lines + [""]
    report += [f"POWER FAIL: calibration: {failure}" for failure in failures]
    if failures:
        report.append("POWER CALIBRATION FAIL")
    else:
        report.append(f"POWER CALIBRATION PASS internal factor {decade:g}")
    text = "\n".join(report) + "\n"
    print(text, end="")
    args.output.with_suffix(".report").write_text(text)
    if failures:
        sys.exit(1)
    args.output.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    units = steps.add_parser("units")
    units.add_argument("--libs", nargs="+", required=True)
    units.add_argument("--cell-lib", required=True)
    units.add_argument("--cell", required=True)
    units.add_argument("--input-pin", default="A")
    units.add_argument("--output-pin", default="Y")
    units.add_argument("--clk-core-ns", type=float, required=True)
    units.add_argument("--pclk-ns", type=float, required=True)
    units.add_argument("--output", required=True, type=Path)
    check = steps.add_parser("check")
    check.add_argument("--expected", required=True, type=Path)
    check.add_argument("--log", required=True, type=Path)
    check.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()
    if args.step == "units":
        units_step(args)
    else:
        check_step(args)


if __name__ == "__main__":
    main()
