#!/usr/bin/env python3
"""Logic cells, flops and standard-cell area per unit from a hierarchical yosys stat (-json).

    unit_figures.py HIERARCHICAL.json [FLAT.json]

The flat netlist's totals, if given, are printed below for comparison.
"""
import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def unit_name(module):
    """pnc_ingress for both \\pnc_ingress$kromeriz_pnc.u_ingress0 and a plain \\pnc_ingress."""
    return module.lstrip("\\").split("$")[0]


def load(path):
    with open(path) as handle:
        text = handle.read()
    # stat reports the Liberty files it reads ahead of the JSON
    start = text.find("\n{")
    return json.loads(text[start + 1 if start >= 0 else 0:])["modules"]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: unit_figures.py HIERARCHICAL.json [FLAT.json]")
    modules = load(sys.argv[1])
    def child(cell):
        key = "\\" + cell
        return key if key in modules else None

    # own figures of each module, its area without that of its submodules
    rows = {}
    for module, data in modules.items():
        logic = flops = gates = macros = 0
        area = data.get("area")
        if area is None:
            sys.exit(f"unit_figures: no area for {module}; run stat with -liberty")
        for cell, count in data["num_cells_by_type"].items():
            if child(cell):
                area -= count * modules[child(cell)]["area"]
            elif cell.startswith("fakeram"):
                macros += count
            elif cell.startswith("ICG"):
                gates += count
            elif FLOP.match(cell):
                flops += count
            else:
                logic += count
        row = rows.setdefault(unit_name(module), [0, 0, 0, 0, 0, 0.0])
        for index, value in enumerate((1, logic, flops, gates, macros, area)):
            row[index] += value

    total = [sum(row[index] for row in rows.values()) for index in range(1, 6)]
    print(f"{'unit':18s} {'instances':>9s} {'logic cells':>11s} {'flops':>7s} {'clock gates':>11s} {'macros':>6s} "
          f"{'area um2':>9s} {'share':>6s}")
    for name, row in sorted(rows.items(), key=lambda item: -item[1][5]):
        print(f"{name:18s} {row[0]:9d} {row[1]:11d} {row[2]:7d} {row[3]:11d} {row[4]:6d} "
              f"{row[5]:9.1f} {100.0 * row[5] / total[4]:5.1f}%")
    print(f"{'total':18s} {'':9s} {total[0]:11d} {total[1]:7d} {total[2]:11d} {total[3]:6d} {total[4]:9.1f}")
    if len(sys.argv) == 3:
        flat = load(sys.argv[2])
        if len(flat) != 1:
            sys.exit(f"unit_figures: {sys.argv[2]} is not a flat netlist")
        data = next(iter(flat.values()))
        cells = data["num_cells_by_type"]
        flops = sum(count for cell, count in cells.items() if FLOP.match(cell))
        logic = sum(count for cell, count in cells.items()
                    if not FLOP.match(cell) and not cell.startswith(("ICG", "fakeram")))
        print(f"{'flat netlist':18s} {'':9s} {logic:11d} {flops:7d} {'':11s} {'':6s} {data['area']:9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
