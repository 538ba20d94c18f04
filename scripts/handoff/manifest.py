#!/usr/bin/env python3
# ------------------------------------------------------------------
# manifest.py
# Hand-off folder, manifest and activity checksums
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import mmap
import shutil
import struct
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
RUNS = ("idle", "halfrate", "workload")


def fail(message):
    sys.exit(f"HANDOFF FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


# ------------------------------------------------------------------
# GDS structures
# ------------------------------------------------------------------
# Record types STRNAME (0x0606) and SNAME (0x1206) name a defined and a
# referenced structure. AREF names its cell with SNAME as well.
def gds_structures(path):
    defined, referenced = set(), set()
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        offset = 0
        while offset + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4:
                fail(f"{path}: bad GDS record at byte {offset}")
            if kind in (0x0606, 0x1206):
                name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")
                (defined if kind == 0x0606 else referenced).add(name)
            if kind == 0x0400:
                break
            offset += length
        else:
            fail(f"{path}: no ENDLIB record")
    return defined, referenced


# ------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------
def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")
    return report, power, figures


def power_summary(reports):
    lines = ["Sign-off power figures", ""]
    names = sorted({name for _, _, figures in reports.values() for name in figures})
    lines.append(f"{'figure':<28}" + "".join(f"{block:>16}" for block in reports))
    for name in names:
        row = f"{name:<28}"
        for _, _, figures in reports.values():
            value = figures.get(name)
            row += f"{'-':>16}" if value is None else f"{value:>16.4f}"
        lines.append(row)
    lines.append("")
    for block, (report, power, _) in reports.items():
        total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "no total")
        lines.append(f"{block:<12} power check {power['status']}, {total}, sign-off verdict {report['verdict']}")
        lines += [f"{'':<12} {note}" for note in power.get("notes", [])]
    return "\n".join(lines) + "\n"


# Committed files that sign-off read with other content than HEAD holds
def signoff_drift(report):
    drift = []
    tracked = set(git("ls-files").split("\n"))
    for path, digest in sorted(report.get("inputs", {}).items()):
        if path not in tracked:
            continue
        blob = subprocess.run(["git", "show", f"HEAD:{path}"], capture_output=True).stdout
        if hashlib.sha256(blob).hexdigest() != digest:
            drift.append(path)
    return drift


# ------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------
def build(args):
    top, tile = args.top, args.tile
    sources = {
        f"top/{top}.gds": Path(args.top_results) / "6_final.gds",
        f"top/{top}.v": Path(args.top_results) / "6_final.v",
        f"top/{top}.lef": Path(args.top_views) / f"{top}.lef",
        f"tile/{tile}.gds": Path(args.tile_results) / "6_final.gds",
        f"tile/{tile}.v": Path(args.tile_results) / "6_final.v",
        f"tile/{tile}.lef": Path(args.tile_views) / f"{tile}.lef",
    }
    for corner in CORNERS:
        sources[f"top/{top}_{corner}.lib"] = Path(args.top_views) / f"{top}_{corner}.lib"
        sources[f"top/{top}_{corner}_late.lib"] = Path(args.top_views) / f"{top}_{corner}_late.lib"
        sources[f"top/{top}_{corner}.spef"] = Path(args.top_signoff) / "parasitics" / f"{corner}.spef"
        sources[f"tile/{tile}_{corner}.lib"] = Path(args.tile_views) / f"{tile}_{corner}.lib"
    # One standalone file a mode, or one a mode and corner
    for mode in MODES:
        names = [f"{top}.{mode}.sdc"]
        if not (Path(args.constraints) / names[0]).is_file():
            names = [f"{top}.{mode}.{corner}.sdc" for corner in CORNERS]
        sources.update({f"top/{name}": Path(args.constraints) / name for name in names})
    activity = {f"activity/{run}.saif.gz": Path(args.power) / "window" / f"{run}.saif" for run in RUNS}
    ratios = Path(args.power) / "ratios.txt"
    kit = {}
    for macro in args.macro:
        kit[macro] = {"lef": Path(args.platform) / "lef" / f"{macro}.lef",
                      "lib": Path(args.platform) / "lib" / "NLDM" / f"{macro}.lib"}

    # Inputs
    missing = [str(path) for path in list(sources.values()) + list(activity.values()) if not path.is_file()]
    missing += [str(path) for views in kit.values() for path in views.values() if not path.is_file()]
    missing += [str(Path(folder) / "report.json") for folder in (args.top_signoff, args.tile_signoff)
                if not (Path(folder) / "report.json").is_file()]
    if missing:
        fail("missing input" + ("s" if len(missing) > 1 else "") + ":\n  " + "\n  ".join(missing))
    empty = [str(path) for path in list(sources.values()) + list(activity.values()) if path.stat().st_size == 0]
    if empty:
        fail("empty input:\n  " + "\n  ".join(empty))

    reports = {top: read_report(args.top_signoff), tile: read_report(args.tile_signoff)}

    # Activity of exactly these netlists, as recorded
    recorded, _ = read_sums(args.activity_sums, "HANDOFF FAIL")
    recorded_sources = {"netlist/top.v": sources[f"top/{top}.v"], "netlist/tile.v": sources[f"tile/{tile}.v"]}
    recorded_sources.update({f"window/{run}.saif": activity[f"activity/{run}.saif.gz"] for run in RUNS})
    for name, path in recorded_sources.items():
        if sha256(path) != recorded[name]:
            fail(f"{path} differs from {name} in {args.activity_sums}; the activity files must be rebuilt "
                 "for these netlists and recorded again")

    # Layout and tile views as sign-off read them
    signed = {digest for report, _, _ in reports.values() for digest in report.get("inputs", {}).values()}
    for name in [f"top/{top}.gds", f"tile/{tile}.gds", f"tile/{tile}.lef"] + \
                [f"tile/{tile}_{corner}.lib" for corner in CORNERS]:
        if sha256(sources[name]) not in signed:
            fail(f"{sources[name]} is not the file that sign-off read "
                 f"({args.top_signoff}/report.json, {args.tile_signoff}/report.json)")

    # top-views copies the run's abstract into the views folder
    written = Path(args.top_results) / f"{top}.lef"
    if not written.is_file() or sha256(written) != sha256(sources[f"top/{top}.lef"]):
        fail(f"{sources[f'top/{top}.lef']} is not the abstract of this run ({written})")

    # The merged GDS holds the tile, and only the kit macros stay open
    defined, referenced = gds_structures(sources[f"top/{top}.gds"])
    if top not in defined or tile not in defined:
        fail(f"{sources[f'top/{top}.gds']}: no structure {top if top not in defined else tile}")
    unresolved = sorted(referenced - defined)
    if unresolved != sorted(set(args.macro) & set(unresolved)):
        fail(f"{sources[f'top/{top}.gds']}: unresolved structures " +
             ", ".join(name for name in unresolved if name not in args.macro))

    # Copies
    output = Path(args.output)
    staging = output.with_name(output.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    for name, source in sources.items():
        (staging / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, staging / name)
    for name, source in activity.items():
        (staging / name).parent.mkdir(parents=True, exist_ok=True)
        with open(staging / name, "wb") as handle:
            subprocess.run(["gzip", "-9", "-n", "-c", str(source)], stdout=handle, check=True)
    (staging / "power").mkdir()
    (staging / "power" / "signoff.txt").write_text(power_summary(reports))
    if ratios.is_file():
        shutil.copyfile(ratios, staging / "power" / "ratios.txt")
    else:
        print(f"handoff: no power ratio report at {ratios}, left out")

    # Manifest
    status = git("status", "--porcelain")
    files = []
    for path in sorted(item for item in staging.rglob("*") if item.is_file()):
        name = path.relative_to(staging).as_posix()
        origin = sources.get(name) or activity.get(name)
        entry = {"path": name, "bytes": path.stat().st_size, "sha256": sha256(path),
                 "source": str(origin) if origin else None}
        if name in activity:
            entry["source_sha256"] = recorded[f"window/{Path(name).name[:-3]}"]
        files.append(entry)
    macros = [{"name": macro, "layout": "none in the GDS, taken from the PDK by name",
               **{view: {"path": str(path.relative_to(Path(args.platform).parent.parent)),
                         "sha256": sha256(path)} for view, path in views.items()}}
              for macro, views in kit.items()]
    manifest = {
        "design": top,
        "commit": git("rev-parse", "HEAD").strip(),
        "clean": status == "",
        "changed": [line[3:] for line in status.splitlines()],
        "signoff": {block: {"folder": str(folder), "verdict": reports[block][0]["verdict"],
                            "drift_from_commit": signoff_drift(reports[block][0])}
                    for block, folder in ((top, args.top_signoff), (tile, args.tile_signoff))},
        "ratios": str(ratios) if ratios.is_file() else None,
        "macros": macros,
        "files": files,
    }
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    (staging / "SHA256SUMS").write_text("".join(f"{item['sha256']}  {item['path']}\n" for item in files))

    shutil.rmtree(output, ignore_errors=True)
    staging.rename(output)
    total = sum(item["bytes"] for item in files)
    print(f"handoff: {output}, {len(files)} files, {total / 1e6:.1f} MB, commit {manifest['commit'][:12]}"
          f"{'' if manifest['clean'] else ', working tree not clean'}")


# ------------------------------------------------------------------
# Activity checksums
# ------------------------------------------------------------------
def verilator_version():
    try:
        return subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    except OSError:
        return "none"


def read_sums(path, prefix):
    recorded, version = {}, None
    try:
        for line in Path(path).read_text().splitlines():
            if line.startswith("#"):
                version = line[1:].strip()
            elif line.strip():
                digest, name = line.split(None, 1)
                recorded[name.strip()] = digest
    except (OSError, ValueError) as error:
        sys.exit(f"{prefix}: {path}: {error}")
    expected = ["netlist/top.v", "netlist/tile.v"] + [f"window/{run}.saif" for run in RUNS]
    if sorted(recorded) != sorted(expected):
        sys.exit(f"{prefix}: {path} does not list exactly " + ", ".join(expected))
    return recorded, version


def activity(args):
    window = Path(args.window)
    entries = {"netlist/top.v": Path(args.top_netlist), "netlist/tile.v": Path(args.tile_netlist)}
    entries.update({f"window/{run}.saif": window / f"{run}.saif" for run in RUNS})
    missing = [str(path) for path in entries.values() if not path.is_file()]
    if missing:
        sys.exit("ACTIVITY FAIL: missing " + ", ".join(missing))
    digests = {name: sha256(path) for name, path in entries.items()}

    if args.record:
        lines = [f"# {verilator_version()}\n"]
        lines += [f"{digest}  {name}\n" for name, digest in digests.items()]
        Path(args.sums).write_text("".join(lines))
        print(f"ACTIVITY RECORDED: {args.sums}")
        return

    recorded, version = read_sums(args.sums, "ACTIVITY FAIL")

    # Activity of another netlist is not comparable
    for name in ("netlist/top.v", "netlist/tile.v"):
        if digests[name] != recorded[name]:
            sys.exit(f"ACTIVITY FAIL: {entries[name]} is not the netlist recorded in {args.sums}; "
                     "record the sums again after a new sign-off")

    wrong = [name for name in entries if name.startswith("window/") and digests[name] != recorded[name]]
    for name in wrong:
        print(f"ACTIVITY FAIL: {entries[name]} sha256 {digests[name]}, recorded {recorded[name]}")
    if wrong:
        current = verilator_version()
        if version and current != version:
            print(f"recorded with {version}, this is {current}")
        sys.exit(1)
    print(f"ACTIVITY PASS: {len(RUNS)} activity files match {args.sums}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    folder = commands.add_parser("build")
    folder.add_argument("--output", required=True)
    folder.add_argument("--top", default="fascia_attn")
    folder.add_argument("--tile", default="attn_tile")
    folder.add_argument("--top-results", required=True)
    folder.add_argument("--top-views", required=True)
    folder.add_argument("--top-signoff", required=True)
    folder.add_argument("--tile-results", required=True)
    folder.add_argument("--tile-views", required=True)
    folder.add_argument("--tile-signoff", required=True)
    folder.add_argument("--constraints", required=True)
    folder.add_argument("--power", required=True)
    folder.add_argument("--activity-sums", required=True)
    folder.add_argument("--platform", required=True)
    folder.add_argument("--macro", action="append", default=[])

    sums = commands.add_parser("activity")
    sums.add_argument("--sums", required=True)
    sums.add_argument("--window", required=True)
    sums.add_argument("--top-netlist", required=True)
    sums.add_argument("--tile-netlist", required=True)
    sums.add_argument("--record", action="store_true")

    args = parser.parse_args()
    for name, value in vars(args).items():
        if value == "":
            fail(f"--{name.replace('_', '-')} is empty")
    build(args) if args.command == "build" else activity(args)


if __name__ == "__main__":
    main()
