#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's sign-off configuration from the
list of start cells that the ECO removed (change_apply.tcl)."""
import sys

removed_file, toml_file = sys.argv[1:3]
names = sorted(line.strip() for line in open(removed_file) if line.strip())
if not names:
    sys.exit("change_except: the ECO removed no cell")
with open(toml_file, "w") as handle:
    handle.write("# written by flow/scripts/change_except.py (make eco-except) from the cells\n")
    handle.write("# that the ECO removed from release 1.1's final database\n")
    handle.write("[frozen]\nexcept = [\n")
    for name in names:
        handle.write(f'    "{name}",\n')
    handle.write("]\n")
    handle.write('reason = "cells of the old cones of the changed ends, which the new cones replace '
                 'and which drive nothing after the change"\n')
print(f"change_except: {len(names)} removed cells in {toml_file}")
