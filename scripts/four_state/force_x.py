# ------------------------------------------------------------------
# force_x.py
# Netlist copy with one register cut from reset
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

netlist_path, out_path, instance = sys.argv[1:4]
text = Path(netlist_path).read_text()

# a plain name may also be written escaped
pattern = r"\s(?:\\" + re.escape(instance) + r"\s+|" + re.escape(instance) + r"\s*)\("
starts = [match.start() for match in re.finditer(pattern, text)]
if len(starts) != 1:
    sys.exit(f"{netlist_path}: {len(starts)} instances named {instance}")
start = starts[0]
end = text.index(");", start) + 2
block = text[start:end]

output = re.search(r"\.QN\(([^()]*)\)", block)
if not output or not re.search(r"\.D\(", block):
    sys.exit(f"{instance} is not a flop with D and QN")
# D from its own QN and no asynchronous pins, so it keeps its start X
block = re.sub(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", block)
block = re.sub(r"\.(RESETN|SETN)\([^()]*\)", lambda pin: f".{pin.group(1)}(1'b1)", block)

Path(out_path).write_text(text[:start] + block + text[end:])
print(f"{instance}: D tied to its own QN ({output.group(1).strip()})")
