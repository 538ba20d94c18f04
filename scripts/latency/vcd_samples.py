# ------------------------------------------------------------------
# vcd_samples.py
# Clock-edge samples from a value change dump
# ------------------------------------------------------------------

import os
import re
import shutil


class TraceError(Exception):
    pass


def read_header(handle):
    scopes = []
    ids = {}
    widths = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            name = ".".join(scopes + [words[4]])
            ids[name] = words[3]
            widths[name] = int(words[2])
        elif words[0] == "$enddefinitions":
            return ids, widths
    raise TraceError("no $enddefinitions in the trace header")


def parse_value(text):
    if re.search(r"[xXzZ]", text):
        return None
    return int(text, 2)


def samples(path, clock, names):
    """Yield (time, values) at every rising edge of clock, with the
    values each name held just before the edge, as a clocked sampler
    sees them."""
    with open(path) as handle:
        ids, widths = read_header(handle)
        missing = [name for name in [clock] + names if name not in ids]
        if missing:
            raise TraceError("signals missing from %s: %s" % (path, ", ".join(missing)))

        clock_id = ids[clock]
        wanted = set(ids[name] for name in names) | {clock_id}
        order = [ids[name] for name in names]
        current = dict((code, None) for code in wanted)
        block = []
        time = None

        def close_block():
            rose = False
            for code, value in block:
                if code == clock_id and value == 1 and current[clock_id] == 0:
                    rose = True
            if rose:
                yield time, [current[code] for code in order]
            for code, value in block:
                current[code] = value

        for line in handle:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                yield from close_block()
                block = []
                time = int(line[1:])
            elif head == "b":
                words = line[1:].split()
                if len(words) != 2:
                    raise TraceError("unparsed trace line: %s" % line.strip())
                text, code = words
                if code in wanted:
                    block.append((code, parse_value(text)))
            elif head in "01xXzZ":
                code = line[1:].strip()
                if code in wanted:
                    block.append((code, parse_value(head)))
            elif head == "r" or line.isspace():
                continue
            else:
                raise TraceError("unparsed trace line: %s" % line.strip())
        yield from close_block()


def edge_times(path, clock):
    return [time for time, values in samples(path, clock, [])]


def force(source, target, clock, forces, hold=False):
    """Copy a trace, holding each (name, sample) of forces at the given
    value for that one clock sample only, or with hold until the
    signal's next change in the trace."""
    times = edge_times(source, clock)
    with open(source) as handle:
        ids, widths = read_header(handle)

    def text(name, value):
        if widths[name] == 1:
            return "%d%s\n" % (value, ids[name])
        return "b%s %s\n" % (format(value, "b"), ids[name])

    actions = {}
    for (name, sample), value in forces.items():
        if name not in ids:
            raise TraceError("no signal %s in %s" % (name, source))
        if sample < 1 or sample + 1 >= len(times):
            raise TraceError("sample %d outside the trace" % sample)
        actions.setdefault(times[sample - 1], {"force": [], "restore": []})["force"].append(
            text(name, value))
        if not hold and (name, sample + 1) not in forces:
            actions.setdefault(times[sample], {"force": [], "restore": []})["restore"].append(ids[name])

    # the restore re-emits the last original line of the signal
    original = {}
    time = None

    def close_block(output):
        action = actions.get(time)
        if action:
            for code in action["restore"]:
                output.write(original[code])
            output.writelines(action["force"])

    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            output.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in handle:
            if line[0] == "#":
                close_block(output)
                time = int(line[1:])
            elif line[0] == "b":
                original[line.split()[1]] = line
            elif line[0] in "01xXzZ":
                original[line[1:].strip()] = line
            output.write(line)
        close_block(output)

    # the bench log goes with the copy
    log = os.path.splitext(source)[0] + ".log"
    if os.path.exists(log):
        shutil.copyfile(log, os.path.splitext(target)[0] + ".log")


def bench_summary(trace):
    """Rows checked and clock cycles from the bench log beside a trace."""
    log = os.path.splitext(trace)[0] + ".log"
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError:
        raise TraceError("no bench log %s beside the trace" % log)
    match = re.search(r"^test \S+: (\d+) rows and \d+ result beats checked, .* (\d+) cycles$", text, re.M)
    if not match or not re.search(r"^BENCH PASS$", text, re.M):
        raise TraceError("no passing bench summary in %s" % log)
    return int(match.group(1)), int(match.group(2))
