"""Copy the hand-off views and damage one of them, so that make views-check
can be seen to fail on it.

    python3 tests/bad/damage_views.py SOURCE TARGET missing|pin|spef

missing drops the FF timing model, pin moves the first signal pin of the LEF
1 um north of the south edge, and spef cuts the SS parasitics in half.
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

elif damage == "spef":
    spef = target / "kromeriz_pnc_ss.spef"
    lines = spef.read_text().splitlines(keepends=True)
    spef.write_text("".join(lines[: len(lines) // 2]))
    print(f"cut kromeriz_pnc_ss.spef to {len(lines) // 2} of {len(lines)} lines")

else:
    sys.exit(f"damage_views: unknown damage {damage}")
