"""Cut the abstract's whole-layer obstruction back around the pins on its
south edge, so that the top's router reaches them.

    python3 open_pin_access.py BLOCK.lef TECH.lef

write_abstract_lef -bloat_occupied_layers obstructs the whole outline on
every layer with metal, the block's own pins included, and the top's pin
access then finds no access point. Each pin gets a notch one routing pitch
wider than itself on both sides and one pitch deeper.
"""
import re
import sys

block_path, tech_path = sys.argv[1], sys.argv[2]
with open(tech_path) as file:
    tech = file.read()
with open(block_path) as file:
    text = file.read()

pitches = {name: float(pitch) for name, pitch in re.findall(r"^LAYER (\S+)\n(?:(?!^END).*\n)*?\s*PITCH (\S+) ;", tech, re.M)}

# signal pins by layer
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            pins.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))

start = text.index("  OBS\n")
end = text.index("  END\n", start)
obstructions = text[start:end]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def notched(layer, rect):
    west, south, east, north = rect
    pitch = pitches[layer]
    notches = []
    for x0, y0, x1, y1 in pins[layer]:
        if y0 > south:
            sys.exit(f"open_pin_access: a pin on {layer} is off the south edge")
        notches.append((x0 - pitch, x1 + pitch, y1 + pitch))
    depth = max(top for _, _, top in notches)
    rects = [(west, depth, east, north)]
    edge = west
    for x0, x1, _ in sorted(notches):
        if x0 > edge:
            rects.append((edge, south, min(x0, east), depth))
        edge = max(edge, x1)
    if edge < east:
        rects.append((edge, south, east, depth))
    lines = [f"    LAYER {layer} ;"]
    lines += [f"     RECT  {' '.join(number(value) for value in rect)} ;" for rect in rects]
    return "\n".join(lines) + "\n", len(pins[layer])


opened = 0
for layer in pins:
    block = re.search(rf"^    LAYER {layer} ;\n((?:\s+RECT .*\n)+)", obstructions, re.M)
    if not block:
        continue
    rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
    if len(rects) != 1:
        sys.exit(f"open_pin_access: {layer} has {len(rects)} obstructions, not one over the outline")
    replacement, count = notched(layer, tuple(float(value) for value in rects[0]))
    obstructions = obstructions.replace(block.group(0), replacement)
    opened += count
    print(f"open_pin_access: {count} pins opened on {layer}")

if not opened:
    sys.exit("open_pin_access: no pin under an obstruction")
with open(block_path, "w") as file:
    file.write(text[:start] + obstructions + text[end:])
