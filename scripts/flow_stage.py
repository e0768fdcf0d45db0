#!/usr/bin/env python3
"""Run one stage of the physical design flow unless its inputs are unchanged.

A stage is skipped when the digest of its inputs (file contents, its section
of the flow settings, the tool versions and the digest of the stage before
it) equals the one recorded after its last successful run, and its outputs
still exist. Dates play no part.
"""
import argparse
import hashlib
import os
import subprocess
import sys

SECTIONS = {
    "yosys": "synthesis",
    "units": "synthesis",
    "synth": None,
    "floorplan": "floorplan",
    "place": "placement",
    "cts": "clock tree",
    "grt": "routing",
    "route": "routing",
    "eco": "routing",
    "close": "routing",
    "close2": "routing",
    "final": "final",
}
LABELS = {label for label in SECTIONS.values() if label}


def settings_text(config, stage):
    """The common settings and the section of this stage."""
    common, sections, current = [], {}, None
    with open(config) as handle:
        for line in handle:
            label = line.strip().lstrip("#").strip()
            if line.startswith("#") and label in LABELS:
                current = label
                sections[current] = []
                continue
            (sections[current] if current else common).append(line)
    own = sections.get(SECTIONS[stage], []) if SECTIONS[stage] else []
    return "".join(common) + "".join(own)


def tool_versions():
    text = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
        if result.returncode != 0:
            sys.exit(f"flow: {command[0]} does not run")
        text.append(result.stdout.strip())
    return "\n".join(text)


def digest(args):
    hasher = hashlib.sha256()
    hasher.update(f"stage {args.stage}\n".encode())
    hasher.update(settings_text(args.config, args.stage).encode())
    hasher.update(tool_versions().encode())
    hasher.update(f"setting {args.setting}\n".encode())
    for path in sorted(set(args.inputs)):
        if not os.path.isfile(path):
            sys.exit(f"flow: input {path} of stage {args.stage} is missing")
        with open(path, "rb") as handle:
            hasher.update(f"file {path}\n".encode())
            hasher.update(hashlib.sha256(handle.read()).digest())
    if args.after:
        stamp = os.path.join(args.work, "stamps", args.after)
        if not os.path.isfile(stamp):
            sys.exit(f"flow: stage {args.after} has not run")
        with open(stamp) as handle:
            hasher.update(f"after {handle.read().strip()}\n".encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=sorted(SECTIONS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--after")
    parser.add_argument("--setting", default="")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    stamp = os.path.join(args.work, "stamps", args.stage)
    wanted = digest(args)
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"flow: {args.stage} is up to date")
                return 0

    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"flow: running {args.stage}", flush=True)
    result = subprocess.run(args.run, shell=True, executable="/bin/bash")
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"flow: {args.stage} did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
