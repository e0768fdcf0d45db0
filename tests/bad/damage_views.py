"""Copy the hand-off views and damage one of them, so that make views-check
can be seen to fail on it.

    python3 tests/bad/damage_views.py SOURCE TARGET missing|pin|obstruct|spef

missing drops the FF timing model, pin moves the first signal pin of the LEF
1 um north of the south edge, obstruct puts back the whole-outline
obstruction that write_abstract_lef writes on every pin layer, and spef
drops the second half of the nets from the SS parasitics.
"""
import pathlib
import re
import shutil
import sys

source, target, damage = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

if damage == "missing":
    (target / "kromeriz_pnc_ff.lib").unlink()
    print("dropped kromeriz_pnc_ff.lib")

elif damage == "pin":
    lef = target / "kromeriz_pnc.lef"
    text = lef.read_text()
    pin = re.search(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (INPUT|OUTPUT)", text, re.M)
    if not pin:
        sys.exit("damage_views: no signal pin in the LEF")
    end = text.index(f"END {pin.group(1)}", pin.end())

    def north(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT {x0} {y0 + 1} {x1} {y1 + 1} ;"

    body, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", north, text[pin.end():end])
    if not count:
        sys.exit(f"damage_views: pin {pin.group(1)} has no rectangle")
    lef.write_text(text[:pin.end()] + body + text[end:])
    print(f"moved pin {pin.group(1)} 1 um north")

elif damage == "obstruct":
    lef = target / "kromeriz_pnc.lef"
    text = lef.read_text()
    start = text.index("  OBS\n")
    end = text.index("  END\n", start)
    pin_layers = set()
    for body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text[:start], re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", body[1]):
            pin_layers.update(re.findall(r"LAYER (\S+) ;", body[1]))

    def whole(match):
        if match.group(1) not in pin_layers:
            return match.group(0)
        rects = [[float(value) for value in rect] for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(0))]
        bounds = [min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                  max(rect[2] for rect in rects), max(rect[3] for rect in rects)]
        return f"    LAYER {match.group(1)} ;\n     RECT  {' '.join(f'{value:g}' for value in bounds)} ;\n"

    obstructions = re.sub(r"^    LAYER (\S+) ;\n(?:\s+RECT .*\n)+", whole, text[start:end], flags=re.M)
    lef.write_text(text[:start] + obstructions + text[end:])
    print(f"one obstruction over the outline on {', '.join(sorted(pin_layers))}")

elif damage == "spef":
    spef = target / "kromeriz_pnc_ss.spef"
    text = spef.read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if not starts:
        sys.exit("damage_views: no net in the SPEF")
    spef.write_text(text[: starts[len(starts) // 2]])
    print(f"cut kromeriz_pnc_ss.spef after {len(starts) // 2} of {len(starts)} nets")

else:
    sys.exit(f"damage_views: unknown damage {damage}")
