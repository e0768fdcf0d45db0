#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration: the
start cells that the ECO removed (change_apply.tcl), and, given the cell
lists of release 1.1's final database and of the ECO's (change_cells.tcl),
the start cells that the ECO's repair moved.

usage: change_except.py REMOVED TOML [START_CELLS ECO_CELLS]"""
import sys


def read_cells(path):
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"change_except: {path}:{number}: not 'name master x y orient': {line.rstrip()}")
        cells[fields[0]] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    if not cells:
        sys.exit(f"change_except: {path} lists no cell")
    return cells


if len(sys.argv) not in (3, 5):
    sys.exit(__doc__)
removed_file, toml_file = sys.argv[1:3]
removed = sorted(line.strip() for line in open(removed_file) if line.strip())
if not removed:
    sys.exit("change_except: the ECO removed no cell")
moved = []
if len(sys.argv) == 5:
    start, eco = read_cells(sys.argv[3]), read_cells(sys.argv[4])
    for name in sorted(start):
        if name in eco and start[name][1:] != eco[name][1:]:
            moved.append(name)
    missing = sorted(set(start) - set(eco) - set(removed))
    if missing:
        print(f"change_except: {len(missing)} start cells missing from the ECO's database and not listed "
              f"as removed, first {missing[0]}")
overlap = set(removed) & set(moved)
if overlap:
    sys.exit(f"change_except: {len(overlap)} cells listed both as removed and as moved")
with open(toml_file, "w") as handle:
    handle.write("# written by flow/scripts/change_except.py (make eco-except) from the cells\n")
    handle.write("# that the ECO removed from release 1.1's final database, and those that its\n")
    handle.write("# repair resized and moved\n")
    handle.write("[frozen]\nexcept = [\n")
    for name in removed:
        handle.write(f'    "{name}",\n')
    if moved:
        handle.write("    # resized by the ECO's slew or setup repair and moved by its legalizer\n")
        for name in moved:
            handle.write(f'    "{name}",\n')
    handle.write("]\n")
    reason = ("cells of the old cones of the changed ends, which the new cones replace "
              "and which drive nothing after the change")
    if moved:
        reason += ("; and start cells that the ECO's repair resized, so that its legalizer "
                   "moved them")
    handle.write(f'reason = "{reason}"\n')
print(f"change_except: {len(removed)} removed and {len(moved)} moved cells in {toml_file}")
