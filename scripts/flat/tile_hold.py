# ------------------------------------------------------------------
# tile_hold.py
# Tile-to-top hold paths, Liberty view against flat
# ------------------------------------------------------------------
# Reads the JSON path files of tile_hold.tcl, one for each view and
# corner, and splits each path at the tile's clock pin and at the
# tile's output. In the Liberty view the tile's clock and data are one
# arc, listed under tile data. The last view named is the reference:
# the worst paths are its, and the others are compared with it.
#
# python3 scripts/flat/tile_hold.py --view hier:SS=A.json --view flat:SS=B.json \
#     [--count 10] [--endpoint PATTERN] [--each-tile] [--rst] [--report FILE]

import argparse
import fnmatch
import json
import re
import sys

PS = 1e12
TILE = re.compile(r"^(u_tile\d+)/")
COLUMNS = ("top_clock", "tile_clock", "tile_data", "top_data", "capture", "crpr", "hold", "slack")


def tile_of(pin):
    match = TILE.match(pin)
    return match.group(1) if match else None


def split(check):
    launch = check["source_clock_path"]
    data = check["source_path"]
    capture = check["target_clock_path"]
    tile = next((tile_of(point["pin"]) for point in launch + data if tile_of(point["pin"])), None)
    if tile is None:
        raise ValueError(f"no tile pin on the path to {check['endpoint']}")

    # launch clock: up to the tile's first pin, then inside the tile to the register
    entry = next(point for point in launch + data if tile_of(point["pin"]) == tile)
    clock_pin = launch[-1] if launch else data[0]
    exit_point = [point for point in data if tile_of(point["pin"]) == tile][-1]

    # the pin on the tile's boundary, for the Liberty view only
    boundary = exit_point["pin"] if exit_point["pin"].count("/") == 1 else ""

    arrival = check["data_arrival_time"]
    required = check["required_time"]
    capture_time = capture[-1]["arrival"] if capture else 0.0
    figures = {
        "top_clock": entry["arrival"],
        "tile_clock": clock_pin["arrival"] - entry["arrival"],
        "tile_data": exit_point["arrival"] - clock_pin["arrival"],
        "top_data": arrival - exit_point["arrival"],
        "capture": capture_time,
        "crpr": check["crpr"],
        "hold": required - capture_time - check["crpr"],
        "slack": check["slack"],
    }
    figures = {key: value * PS for key, value in figures.items()}
    figures["tile"] = tile
    figures["boundary"] = boundary
    figures["startpoint"] = check["startpoint"]
    figures["endpoint"] = check["endpoint"]
    return figures


def load(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{path}: {error}")
    if not checks:
        sys.exit(f"{path}: no paths")
    paths = {}
    for check in checks:
        if check.get("path_type") != "min":
            sys.exit(f"{path}: {check.get('endpoint')} is not a hold path")
        figures = split(check)
        paths[figures["endpoint"]] = figures
    return paths


def short(endpoint):
    return endpoint.replace("$_DFF_P_", "").replace("u_collector/", "")


def table(rows, header, rst):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule] if rst else []
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule if rst else "  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    if rst:
        lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", action="append", required=True, help="NAME:CORNER=FILE")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--endpoint", action="append", default=[], help="glob of an endpoint to list too")
    parser.add_argument("--each-tile", action="store_true", help="list each tile's worst path too")
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    views = {}
    for entry in arguments.view:
        match = re.match(r"^([^:]+):([^=]+)=(.+)$", entry)
        if not match:
            sys.exit(f"--view {entry}: not NAME:CORNER=FILE")
        name, corner, path = match.groups()
        views.setdefault(corner, {})[name] = load(path)

    output = []
    for corner, named in views.items():
        names = list(named)
        reference = named[names[-1]]

        # worst paths by the last view, and every endpoint asked for
        chosen = sorted(reference, key=lambda end: reference[end]["slack"])[:arguments.count]
        for pattern in arguments.endpoint:
            matched = sorted((end for end in reference if fnmatch.fnmatchcase(end, pattern)),
                             key=lambda end: reference[end]["slack"])
            if not matched:
                sys.exit(f"{corner}: no endpoint matches {pattern}")
            if matched[0] not in chosen:
                chosen.append(matched[0])

        if arguments.each_tile:
            for end in sorted(reference, key=lambda end: reference[end]["slack"]):
                tile = reference[end]["tile"]
                if all(named[names[-1]][other]["tile"] != tile for other in chosen):
                    chosen.append(end)

        summary = []
        for end in chosen:
            missing = [name for name in names if end not in named[name]]
            if missing:
                sys.exit(f"{corner}: {end} has no path in {', '.join(missing)}")
            first = named[names[0]][end]
            row = [first["boundary"] or first["tile"], short(end)]
            row += [f"{named[name][end]['slack']:+.1f}" for name in names]
            row += [f"{named[name][end]['slack'] - reference[end]['slack']:+.1f}" for name in names[:-1]]
            summary.append(row)
        header = ["tile pin", "endpoint"] + [f"{name} slack" for name in names]
        header += [f"{name} - {names[-1]}" for name in names[:-1]]
        output.append(f"Hold at {corner}, ps\n")
        output.append(table(summary, header, arguments.rst))

        detail = []
        for end in chosen:
            for name in names:
                figures = named[name][end]
                label = figures["boundary"] or figures["tile"]
                detail.append([short(end) if name == names[0] else "", name, label]
                              + [f"{figures[key]:.1f}" for key in COLUMNS])
        output.append(f"\nHold paths at {corner} by part, ps\n")
        output.append(table(detail, ["endpoint", "view", "tile"] + list(COLUMNS), arguments.rst))
        output.append("")

    text = "\n".join(output)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
