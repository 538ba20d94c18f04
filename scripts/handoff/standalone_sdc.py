#!/usr/bin/env python3
# ------------------------------------------------------------------
# standalone_sdc.py
# Standalone hand-off constraints, their check and self-test
# ------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
KIT_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FLAVOURS = (("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM"))
ICG_WHEN = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def fail(message):
    sys.exit(f"SDC FAIL: {message}")


# ------------------------------------------------------------------
# Sign-off configuration
# ------------------------------------------------------------------
def read_config(path):
    config, pending = {}, [Path(path)]
    while pending:
        part = tomllib.loads(pending.pop().read_text())
        included = part.pop("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        for key, value in part.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] += value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = config[key] | value
            else:
                config[key] = value
    if config.get("kit") != "asap7":
        fail(f"{path}: kit {config.get('kit')}, and only asap7 is handled")
    if config.get("corner"):
        fail(f"{path}: [[corner]] entries are not handled; sign-off's default SS, TT and FF are")
    return config


def expand(path, flow_home):
    return os.path.expandvars(str(path).replace("$FLOW_HOME", flow_home))


def role_of(name):
    for role, pattern in (("slow", "ss|slow|wc"), ("typical", "tt|typ|tc"), ("fast", "ff|fast|bc")):
        if re.search(pattern, name, re.I):
            return role
    return None


# The kit's libraries of every threshold flavour in the netlists, RVT first
def kit_libs(platform, corner, netlists):
    text = " ".join(Path(path).read_text(errors="replace") for path in netlists)
    flavours = ["RVT"] + [name for end, name in FLAVOURS if re.search(rf"_ASAP7_75t_{end}\b", text)]
    return [Path(platform) / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_{end}"
            for vt in flavours for part, end in KIT_PARTS]


# A macro's Liberty for the corner: the configuration's, or the kit's
def macro_lib(macro, corner, platform):
    given = macro.get("lib")
    if isinstance(given, str):
        given = {"typical": given}
    if not given:
        found = sorted(glob.glob(f"{platform}/lib/**/{macro['name']}.lib", recursive=True)) or \
            sorted(glob.glob(f"{platform}/lib/{macro['name']}_*.lib"))
        given = {role_of(Path(path).name[len(macro["name"]):]) or "typical": path for path in found}
    lib = given.get(corner) or given.get(CORNERS[corner]) or given.get("typical")
    if not lib:
        fail(f"macro {macro['name']} has no Liberty for {corner}")
    return lib


# Sign-off times ASAP7 with the clock gate's falling arc unconditioned,
# so the gated registers' clock arrival, and with it the reference pin,
# is taken on the same arcs here.
def timer_view(lib, folder):
    lib = Path(lib)
    if lib.suffix != ".lib":
        return lib
    text, count = ICG_WHEN.subn(r"\1", lib.read_text(errors="replace"))
    if not count:
        return lib
    copy = folder / lib.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------
def run(tool, script, folder, settings):
    folder.mkdir(parents=True, exist_ok=True)
    environment = {key: value for key, value in os.environ.items() if not key.startswith(("SIGNOFF_", "STANDALONE_"))}
    environment.update({f"STANDALONE_{key}": value for key, value in settings.items()})
    environment["STANDALONE_OUT"] = str(folder.resolve())
    command = [tool, "-no_init", "-exit"] + (["-threads", "1"] if tool == "openroad" else []) + [str(HERE / script)]
    (folder / "command.txt").write_text(" ".join(command) + "\n" +
                                        "".join(f"STANDALONE_{key}={value}\n" for key, value in settings.items()))
    with open(folder / "session.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    text = (folder / "session.log").read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        return f"{tool} failed, see {folder / 'session.log'}"
    # A SPEF name that the design lacks leaves its net without parasitics
    # and the slacks of the session unlike sign-off's.
    unfound = len(re.findall(r"(STA-1650|Warning 1650)", text))
    if unfound:
        return f"{tool}: {unfound} SPEF names not found in the design, see {folder / 'session.log'}"
    return None


def in_parallel(jobs, tasks):
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: task(), tasks))


def body(path):
    text = Path(path).read_text()
    at = text.find("current_design")
    if at < 0:
        fail(f"{path}: no current_design, so not written by write_sdc")
    return text[at:]


def header(name, mode, sources, corners, units):
    rule = "# " + "-" * 66
    return "\n".join([
        rule, f"# {name}", f"# Signed-off {mode} mode constraints, standalone", rule,
        f"# Units: {units[0]} and {units[1]}.",
        f"# The constraints that {', '.join(sources)} applied in sign-off's",
        f"# timing sessions at {', '.join(corners)}, written back by OpenSTA with",
        "# every port delay, reference pin, case analysis and exception resolved.",
        "# The clocks are propagated, as on the built clock tree.",
        f"set_units -time {units[0]} -capacitance {units[1]}",
        "set_operating_conditions -analysis_type on_chip_variation",
        ""]) + "\n"


# ------------------------------------------------------------------
# Write
# ------------------------------------------------------------------
def write(args):
    config = read_config(args.config)
    args.platform = str(Path(args.flow_home) / "platforms" / "asap7")
    files = config.get("files", {})
    # The database that sign-off's own sessions read, exported with the
    # names of its extraction: the flow's 6_final.odb names some nets
    # otherwise (1,001 SPEF names not found at SS in run R35).
    odb, synth = Path(args.signoff) / "layout" / "final.odb", Path(files.get("synth", ""))
    netlist = Path(args.netlist)
    missing = [str(path) for path in (odb, synth, netlist) if not path.is_file()]
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)

    modes = config.get("mode") or fail(f"{args.config}: no [[mode]]")
    sessions = []
    for corner in CORNERS:
        libs = [timer_view(lib, work / "liberty" / corner) if lib.is_file() else lib
                for lib in kit_libs(args.platform, corner, [synth, netlist])
                + [Path(expand(macro_lib(macro, corner, args.platform), args.flow_home))
                   for macro in config.get("macro", [])]]
        missing += [str(lib) for lib in libs if not lib.is_file()]
        spef = "" if args.no_parasitics else str(Path(args.signoff) / "parasitics" / f"{corner}.spef")
        if spef and not Path(spef).is_file():
            missing.append(spef)
        for mode in modes:
            if mode.get("corners") and corner not in mode["corners"]:
                continue
            variables = dict(mode.get("vars", {})) | {"SIGNOFF_CORNER": corner, "SIGNOFF_ROLE": CORNERS[corner],
                                                      "SIGNOFF_MODE": mode["name"]}
            settings = {"LIBS": " ".join(map(str, libs)), "ODB": str(odb), "SPEF": spef, "HELPER": args.helper,
                        "ROOT": os.getcwd(), "SDC": " ".join(mode["sdc"]),
                        "VARS": " ".join(f"{key} {{{value}}}" for key, value in variables.items())}
            sessions.append((mode["name"], corner, settings))
    if missing:
        fail("missing input" + ("s" if len(missing) > 1 else "") + ":\n  " + "\n  ".join(sorted(set(missing))))

    errors = in_parallel(args.jobs, [lambda one=one: run("openroad", "standalone_sdc.tcl", work / one[0] / one[1], one[2])
                                     for one in sessions])
    if any(errors):
        fail("\n  ".join(["sessions failed:"] + [error for error in errors if error]))
    for mode_name, corner, settings in sessions:
        (work / mode_name / corner / "session.json").write_text(json.dumps(
            {"libs": settings["LIBS"].split(), "spef": settings["SPEF"]}, indent=2) + "\n")

    # One file a mode, or one a mode and corner where the reference pins differ
    standalone = work / "standalone"
    standalone.mkdir()
    for mode in modes:
        corners = [corner for name, corner, _ in sessions if name == mode["name"]]
        folders = [work / mode["name"] / corner for corner in corners]
        units = re.findall(r"^units (\S+) (\S+)$", (folders[0] / "session.log").read_text(), re.M)
        if not units:
            fail(f"{folders[0] / 'session.log'}: no units")
        bodies = {corner: body(folder / "applied.sdc") for corner, folder in zip(corners, folders)}
        for corner, folder in zip(corners, folders):
            pins = [line for line in (folder / "reference_pins.txt").read_text().splitlines() if line]
            print(f"{mode['name']} {corner}: reference pins " + (", ".join(pins) or "none"))
        groups = [(corners, bodies[corners[0]])] if len(set(bodies.values())) == 1 else \
            [([corner], bodies[corner]) for corner in corners]
        for group, text in groups:
            name = f"{args.top}.{mode['name']}{'' if len(group) > 1 else '.' + group[0]}.sdc"
            (standalone / name).write_text(header(name, mode["name"], mode["sdc"], group, units[0]) + text)
            print(f"wrote {standalone / name}")


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
def delivered(folder, top, mode, corner):
    for name in (f"{top}.{mode}.sdc", f"{top}.{mode}.{corner}.sdc"):
        if (Path(folder) / name).is_file():
            return Path(folder) / name
    return None


# Problems of one mode and corner; the first write and slacks are the
# generating session's
def compare(args, mode, corner, sdc, folder):
    reference = Path(args.work) / mode / corner
    session = json.loads((reference / "session.json").read_text())
    spef = str(Path(args.spef_dir) / f"{args.top}_{corner}.spef") if session["spef"] else ""
    error = run("sta", "standalone_check.tcl", folder, {"LIBS": " ".join(session["libs"]), "NETLIST": args.netlist,
                                                      "TOP": args.top, "SDC": str(sdc), "SPEF": spef})
    if error:
        return [error]
    problems = []
    if body(folder / "applied.sdc") != body(reference / "applied.sdc"):
        problems.append(f"{sdc} read alone differs from the constraints sign-off applied "
                        f"(diff {reference / 'applied.sdc'} {folder / 'applied.sdc'})")
    first, again = ((path / "slacks.txt").read_text().splitlines() for path in (reference, folder))
    changed = [line for line in first if line not in again] + [line for line in again if line not in first]
    if changed:
        problems.append(f"{len(changed)} slack lines differ from the sourced session's "
                        f"(diff {reference / 'slacks.txt'} {folder / 'slacks.txt'}), first: {changed[0]}")
    return problems


def sessions_of(args):
    found = []
    for mode_folder in sorted(path for path in Path(args.work).iterdir() if path.is_dir() and path.name not in
                              ("standalone", "liberty", "check", "selftest")):
        for corner in CORNERS:
            if (mode_folder / corner / "session.json").is_file():
                found.append((mode_folder.name, corner))
    if not found:
        fail(f"{args.work}: no written sessions; run the write first")
    return found


def check(args):
    sessions = sessions_of(args)
    files = {one: delivered(args.sdc_dir, args.top, *one) for one in sessions}
    absent = [f"{mode} {corner}" for (mode, corner), path in files.items() if path is None]
    if absent:
        fail(f"{args.sdc_dir}: no constraint file for " + ", ".join(absent))
    results = in_parallel(args.jobs, [lambda one=one: compare(args, *one, files[one], Path(args.work) / "check" / one[0] / one[1])
                                      for one in sessions])
    failed = False
    for (mode, corner), problems in zip(sessions, results):
        for problem in problems:
            print(f"SDC FAIL: {mode} {corner}: {problem}")
        failed |= bool(problems)
        if not problems:
            print(f"SDC PASS: {mode} {corner}: {files[mode, corner].name} read alone gives the applied constraints and slacks")
    if failed:
        sys.exit(1)


# ------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------
# A copy with one port delay moved and a copy without its case analysis
# must each fail the check.
def broken_copies(text):
    delay = re.search(r"^(set_(?:input|output)_delay )(\d+\.\d+)( .*-max .*)$", text, re.M)
    case = re.search(r"^set_case_analysis .*\n", text, re.M)
    if not delay or not case:
        fail("the constraints hold no -max port delay or no case analysis to break")
    moved = text[:delay.start()] + f"{delay[1]}{float(delay[2]) + 100:.6f}{delay[3]}" + text[delay.end():]
    return {"port_delay": (moved, delay[0]), "case_analysis": (text[:case.start()] + text[case.end():], case[0].strip())}


def selftest(args):
    sessions = sessions_of(args)
    mode, corner = next((one for one in sessions if one[1] == "TT"), sessions[0])
    good = delivered(args.sdc_dir, args.top, mode, corner) or fail(f"{args.sdc_dir}: no file for {mode} {corner}")
    broken = broken_copies(good.read_text())
    folder = Path(args.work) / "selftest"
    shutil.rmtree(folder, ignore_errors=True)
    tasks = []
    for name, (text, change) in broken.items():
        copy = folder / name / good.name
        copy.parent.mkdir(parents=True)
        copy.write_text(text)
        tasks.append(lambda copy=copy, name=name: compare(args, mode, corner, copy, folder / name / "session"))
    missed = []
    for (name, (_, change)), problems in zip(broken.items(), in_parallel(args.jobs, tasks)):
        caught = [problem for problem in problems if "differ" in problem]
        print(f"{name} ({change}): " + ("; ".join(problems) if problems else "passed the check"))
        if not caught:
            missed.append(name)
    if missed:
        sys.exit(f"SDC SELFTEST FAIL: the check passed or broke on {', '.join(missed)}")
    print(f"SDC SELFTEST PASS: the check failed both broken copies of {good.name} at {corner}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="fascia_attn")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    commands = parser.add_subparsers(dest="command", required=True)

    written = commands.add_parser("write")
    written.add_argument("--config", required=True)
    written.add_argument("--netlist", required=True)
    written.add_argument("--signoff", required=True)
    written.add_argument("--flow-home", required=True)
    written.add_argument("--helper", default="/opt/signoff/sdc.tcl")
    written.add_argument("--no-parasitics", action="store_true", help="a stand-in design without SPEF")

    for name in ("check", "selftest"):
        checked = commands.add_parser(name)
        checked.add_argument("--netlist", required=True)
        checked.add_argument("--spef-dir", required=True)
        checked.add_argument("--sdc-dir", required=True)

    args = parser.parse_args()
    {"write": write, "check": check, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    main()
