#!/usr/bin/env python3
# ------------------------------------------------------------------
# stage.py
# Content-stamped stage runner for both levels
# ------------------------------------------------------------------
# The stamp holds the digest of every input file, setting and command
# line, and of every output as written. A stage whose stamp matches and
# whose outputs still hold what it wrote is skipped.
#
# Mode seed stamps outputs that already exist without running the
# stage. It is honest only where those outputs were built from these
# very inputs, such as a copy of a run of the same commit.

import hashlib
import json
import os
import subprocess
import sys
import time

STAMP_FORMAT = 1


# A makefile's comment lines are left out of its digest, so that a
# comment edit in a level's settings redoes no stage. A comment line that
# follows a continued line still counts, since it ends that line.
def file_digest(path):
    digest = hashlib.sha256()
    if path.endswith(".mk"):
        continued = False
        with open(path, "rb") as handle:
            for line in handle:
                if continued or not line.lstrip().startswith(b"#"):
                    digest.update(line)
                continued = line.rstrip(b"\r\n").endswith(b"\\")
        return digest.hexdigest()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A folder stands for every file below it but Python's byte code,
# which running a tool from it may write.
def expand(paths):
    files = set()
    for path in paths:
        if os.path.isdir(path):
            for folder, folders, names in os.walk(path):
                folders[:] = [entry for entry in folders if entry != "__pycache__"]
                files.update(os.path.join(folder, name) for name in names if not name.endswith(".pyc"))
        else:
            files.add(path)
    return sorted(files)


def parse(argv):
    if not argv or argv[0] not in ("run", "seed", "status"):
        sys.exit("stage.py: the first argument is run, seed or status")
    mode = argv[0]
    if "--" in argv:
        split = argv.index("--")
        options, command = argv[1:split], argv[split + 1:]
    else:
        options, command = argv[1:], []
    stamp = None
    lists = {"--in": [], "--out": [], "--set": []}
    current = None
    for word in options:
        if word == "--stamp":
            current = "--stamp"
        elif word in lists:
            current = word
        elif current == "--stamp":
            stamp = word
            current = None
        elif current in lists:
            lists[current].append(word)
        else:
            sys.exit(f"stage.py: unexpected argument {word}")
    if not stamp:
        sys.exit("stage.py: --stamp is required")
    if not lists["--out"]:
        sys.exit("stage.py: a stage needs at least one output")
    if mode == "run" and not command:
        sys.exit("stage.py: run needs a command after --")
    settings = {}
    for pair in lists["--set"]:
        key, _, value = pair.partition("=")
        settings[key] = value
    commands = [[]]
    for word in command:
        if word == "&&":
            commands.append([])
        else:
            commands[-1].append(word)
    commands = [words for words in commands if words]
    inputs = sorted(set(lists["--in"]))
    outputs = sorted(set(lists["--out"]))
    return mode, stamp, inputs, outputs, settings, commands


# Variables set on make's command line reach every sub-make and so the
# tools, so they count as settings, but for those that STAGE_FREE names.
def make_overrides():
    flags = os.environ.get("MAKEFLAGS", "")
    if flags.startswith("-- "):
        words = flags[3:]
    elif " -- " in flags:
        words = flags.split(" -- ", 1)[1]
    else:
        return ""
    free = set(os.environ.get("STAGE_FREE", "").split())
    kept = [word for word in words.replace("\\ ", "\0").split(" ")
            if word and word.split("=", 1)[0] not in free]
    return " ".join(sorted(word.replace("\0", "\\ ") for word in kept))


# The commands run outside the caller's job server, so that ORFS's make
# runs its steps in turn whatever -j the caller gave.
def command_environment():
    environment = dict(os.environ)
    environment.pop("MFLAGS", None)
    flags = environment.pop("MAKEFLAGS", "")
    if flags.startswith("-- "):
        environment["MAKEFLAGS"] = flags
    elif " -- " in flags:
        environment["MAKEFLAGS"] = "-- " + flags.split(" -- ", 1)[1]
    return environment


def input_state(name, inputs, settings, commands):
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"stage {name}: missing input {path}", file=sys.stderr)
        sys.exit(f"stage {name}: refused, {len(missing)} input(s) missing")
    return {
        "format": STAMP_FORMAT,
        "inputs": {path: file_digest(path) for path in expand(inputs)},
        "settings": dict(settings, make_overrides=make_overrides()),
        "commands": commands,
    }


# First difference between the stamp and the present state, or None
def difference(stamp, state, outputs):
    if stamp is None:
        return "no stamp"
    if stamp.get("format") != state["format"]:
        return "stamp format changed"
    if stamp.get("commands") != state["commands"]:
        return "command line changed"
    old_settings, new_settings = stamp.get("settings", {}), state["settings"]
    for key in sorted(set(old_settings) | set(new_settings)):
        if old_settings.get(key) != new_settings.get(key):
            return f"setting {key}: {old_settings.get(key)!r} -> {new_settings.get(key)!r}"
    old_inputs, new_inputs = stamp.get("inputs", {}), state["inputs"]
    for path in sorted(set(old_inputs) | set(new_inputs)):
        if path not in old_inputs:
            return f"new input {path}"
        if path not in new_inputs:
            return f"input {path} no longer read"
        if old_inputs[path] != new_inputs[path]:
            return f"{path} changed"
    written = stamp.get("outputs", {})
    for path in outputs:
        if path not in written:
            return f"new output {path}"
        if not os.path.isfile(path):
            return f"output {path} missing"
        if file_digest(path) != written[path]:
            return f"output {path} changed since the stage wrote it"
    return None


def read_stamp(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return None


def write_stamp(path, state, outputs, seeded):
    missing = [output for output in outputs if not os.path.isfile(output)]
    if missing:
        for output in missing:
            print(f"stage: output {output} is missing", file=sys.stderr)
        return False
    state = dict(state)
    state["outputs"] = {output: file_digest(output) for output in outputs}
    state["finished"] = time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime())
    state["seeded"] = seeded
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".part", "w") as handle:
        json.dump(state, handle, indent=1, sort_keys=True)
        handle.write("\n")
    os.replace(path + ".part", path)
    return True


def main(argv):
    mode, stamp_path, inputs, outputs, settings, commands = parse(argv)
    name = os.path.splitext(os.path.basename(stamp_path))[0]
    state = input_state(name, inputs, settings, commands)
    stamp = read_stamp(stamp_path)
    reason = difference(stamp, state, outputs)

    if mode == "status":
        print(f"stage {name}: " + (f"would run, {reason}" if reason else "up to date"))
        return 0

    if mode == "seed":
        if reason is None:
            print(f"stage {name}: up to date, stamp kept")
            return 0
        if not write_stamp(stamp_path, state, outputs, seeded=True):
            return f"stage {name}: not seeded, outputs missing"
        print(f"stage {name}: seeded on existing outputs ({reason})")
        return 0

    if reason is None:
        print(f"stage {name}: skipped, inputs unchanged since {stamp.get('finished')}")
        return 0

    print(f"stage {name}: runs, {reason}", flush=True)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    start = time.time()
    environment = command_environment()
    for words in commands:
        result = subprocess.run(words, env=environment)
        if result.returncode != 0:
            return f"stage {name}: FAIL, {words[0]} exited with {result.returncode}"
    if not write_stamp(stamp_path, state, outputs, seeded=False):
        return f"stage {name}: FAIL, outputs missing"
    print(f"stage {name}: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
