#!/usr/bin/env python3
"""Writes build/eco/design.json, the patched copy's design.json with its paths
taken from the project's root, where signoff reads them."""
import json
import sys
from pathlib import PurePosixPath

CASES = "tests/cases"


def under(source, path):
    return None if path is None else str(PurePosixPath(source) / path)


def main():
    source = sys.argv[1].rstrip("/")
    with open(f"{source}/design.json") as handle:
        design = json.load(handle)

    for key in ("files", "inc", "verilog"):
        if design.get(key) is not None:
            design[key] = [under(source, path) for path in design[key]]
    for key in ("model", "spec"):
        design[key] = under(source, design.get(key))
    if design.get("flow"):
        design["flow"]["config"] = under(source, design["flow"].get("config"))
        design["flow"]["sdc"] = [under(source, path) for path in design["flow"].get("sdc") or []]
    if design.get("lineage") and design["lineage"].get("documents"):
        design["lineage"]["documents"] = [under(source, path) for path in design["lineage"]["documents"]]

    # the bench opens its cases relative to the folder it runs in, the project's root
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [under(source, path) for path in bench.get(key) or []]
        runs = []
        for plusargs in bench.get("plusargs") or [""]:
            words = plusargs.split()
            if any(word.startswith("+cases=") for word in words):
                words = ["+cases=" + under(source, word[7:]) if word.startswith("+cases=") else word for word in words]
            else:
                words.append(f"+cases={under(source, CASES)}")
            runs.append(" ".join(words))
        bench["plusargs"] = runs

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
