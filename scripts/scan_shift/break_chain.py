# ------------------------------------------------------------------
# break_chain.py
# Broken chains and a short chain file for the self-test
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

netlist_path, chains_path, out_path, chains_out_path = sys.argv[1:5]
text = Path(netlist_path).read_text()

order = {}
for line in Path(chains_path).read_text().splitlines():
    fields = line.split()
    if len(fields) == 5 and not line.startswith("#"):
        order.setdefault(int(fields[0]), []).append(fields[2])
if len(order) < 4:
    sys.exit(f"{chains_path}: fewer than four chains")


def instance_span(name):
    # a plain name may also be written escaped
    name = name.replace("\\", "")
    pattern = r"\s(?:\\" + re.escape(name) + r"\s+|" + re.escape(name) + r"\s*)\("
    starts = [match.start() for match in re.finditer(pattern, text)]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} instances named {name}")
    return starts[0], text.index(");", starts[0]) + 2


def pin_net(name, pin):
    start, end = instance_span(name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"instance {name} has no {pin} pin")
    return match.group(1)


def set_pin(name, pin, net):
    global text
    start, end = instance_span(name)
    block = re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    text = text[:start] + block + text[end:]


# chain 0, SI of two flops swapped
first, second = order[0][len(order[0]) // 4], order[0][len(order[0]) // 2]
first_net, second_net = pin_net(first, "SI"), pin_net(second, "SI")
set_pin(first, "SI", second_net)
set_pin(second, "SI", first_net)

# chain 1, a plain flop added after one position
before, after = order[1][len(order[1]) // 3], order[1][len(order[1]) // 3 + 1]
clock_net, link_net = pin_net(before, "CLK"), pin_net(after, "SI")
set_pin(after, "SI", "scan_break_extra_qn")
module_start = [match.start() for match in re.finditer(r"^\s*module\s", text[:instance_span(before)[0]], re.M)][-1]
header_end = text.index(");", module_start) + 2
text = text[:header_end] + "\n wire scan_break_extra_qn;" + text[header_end:]
module_end = text.index("endmodule", instance_span(before)[0])
text = text[:module_end] + f""" DFFHQNx1_ASAP7_75t_R scan_break_extra (.CLK({clock_net}),
    .D({link_net}),
    .QN(scan_break_extra_qn));
""" + text[module_end:]

# chain 2, one flop bypassed; chain 3 stays intact and must pass
skipped, next_flop = order[2][len(order[2]) // 2], order[2][len(order[2]) // 2 + 1]
set_pin(next_flop, "SI", pin_net(skipped, "SI"))

Path(out_path).write_text(text)
print(f"chain 0: SI of {first} and {second} swapped")
print(f"chain 1: plain flop scan_break_extra added between {before} and {after}")
print(f"chain 2: {skipped} bypassed")

# chain file with one listed flop fewer than the netlist holds
lines = Path(chains_path).read_text().splitlines()
summary = next(index for index, line in enumerate(lines) if line.startswith("chain 3 "))
fields = lines[summary].split()
fields[4] = str(int(fields[4]) - 1)
fields[5] = "odd" if int(fields[4]) % 2 else "even"
lines[summary] = " ".join(fields)
last = max(index for index, line in enumerate(lines) if line.startswith("3 "))
del lines[last]
Path(chains_out_path).write_text("\n".join(lines) + "\n")
