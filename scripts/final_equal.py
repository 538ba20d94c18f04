# ------------------------------------------------------------------
# final_equal.py
# Flow's final netlist and SPEF against sign-off's export
# ------------------------------------------------------------------
# The flat, power and scan checks read the flow's files beside sign-off.
# Sign-off writes its own netlist and extraction of the same database;
# they must equal the flow's, but for the SPEF header's date and its
# hierarchy divider, which is '|' in sign-off's files, so that a '/' in a
# net name stands there unescaped.
# Usage: python3 final_equal.py RESULTS SIGNOFF_RUN

import sys
from pathlib import Path

results, run = Path(sys.argv[1]), Path(sys.argv[2])


def fail(message):
    sys.exit(f"final-equal FAIL: {message}")


def spef_body(path):
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith(("*DATE", "*DIVIDER")):
            lines[index] = line.split()[0]
    return [line.replace("\\/", "/") for line in lines]


netlist, exported = results / "6_final.v", run / "layout" / "final.v"
for path in (netlist, exported, results / "6_final.spef"):
    if not path.is_file():
        fail(f"{path} is missing")
if netlist.read_bytes() != exported.read_bytes():
    fail(f"{netlist} differs from {exported}")

flow_spef = spef_body(results / "6_final.spef")
corners = sorted((run / "parasitics").glob("*.spef"))
if not corners:
    fail(f"no SPEF in {run / 'parasitics'}")
for corner in corners:
    theirs = spef_body(corner)
    if theirs != flow_spef:
        for number, (ours, other) in enumerate(zip(flow_spef, theirs), 1):
            if ours != other:
                break
        else:
            number = min(len(flow_spef), len(theirs)) + 1
        fail(f"{corner} differs from {results / '6_final.spef'} at line {number}")

print(f"final-equal: {netlist.name} and 6_final.spef equal sign-off's {exported.name} and "
      f"{', '.join(corner.name for corner in corners)}")
