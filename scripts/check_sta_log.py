#!/usr/bin/env python3
"""Fail on any timer warning or error met while a mode's constraints are read and checked."""
import re
import sys

PROBLEM = re.compile(r"\[(WARNING|ERROR) (STA|ORD|RSZ)-\d+\]|no objects matched|unconstrained endpoints?|Error")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_sta_log.py LOG")
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"constraints: {error}")
    start = [i for i, line in enumerate(lines) if line.startswith("constraints: reading")]
    end = [i for i, line in enumerate(lines) if line.startswith("constraints: done")]
    if not start or not end:
        sys.exit(f"constraints: {sys.argv[1]} does not show a complete read")
    problems = [line for line in lines[start[0]:end[-1]] if PROBLEM.search(line)]
    for line in problems:
        print(f"constraints: {line}")
    print(f"constraints: {len(problems)} problems in {sys.argv[1]}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
