# ----------------------------------------------------------------------------
# grid_vias.py : metal drawn by each via of a DEF
# ----------------------------------------------------------------------------
# Usage: python3 scripts/grid_vias.py FINAL.def ...
# Prints each via of the VIAS section with the outline of its metal on each layer, in
# nm and in multiples of the layer's minimum width, and how often the special nets use it.

import collections
import re
import sys

minimum_width = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
# Width across the layer's direction: height on horizontal layers, width on vertical ones
horizontal = {"M2", "M4", "M6", "M8"}


def via_layers(entry):
    layers = {}
    if "VIARULE" in entry:
        cut_x, cut_y = map(int, re.search(r"CUTSIZE (\d+) (\d+)", entry).groups())
        space_x, space_y = map(int, re.search(r"CUTSPACING (\d+) (\d+)", entry).groups())
        bottom_x, bottom_y, top_x, top_y = map(int, re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry).groups())
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
        rows, columns = map(int, rowcol.groups()) if rowcol else (1, 1)
        bottom, _, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", entry).groups()
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        layers[bottom] = (width + 2 * bottom_x, height + 2 * bottom_y)
        layers[top] = (width + 2 * top_x, height + 2 * top_y)
        return layers
    boxes = collections.defaultdict(list)
    for layer, x1, y1, x2, y2 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        boxes[layer].append(tuple(map(int, (x1, y1, x2, y2))))
    for layer, shapes in boxes.items():
        if layer.startswith("V"):
            continue
        layers[layer] = (max(b[2] for b in shapes) - min(b[0] for b in shapes),
                         max(b[3] for b in shapes) - min(b[1] for b in shapes))
    return layers


for path in sys.argv[1:]:
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        sys.exit("grid_vias: %s has no VIAS section" % path)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    uses = collections.Counter(re.findall(r"\) (\S+)(?= |\n|$)", special.group(1) if special else ""))
    print("%s" % path)
    print("%-34s %-5s %8s %8s %8s %8s %8s" % ("via", "layer", "x (nm)", "y (nm)", "across", "x min", "uses"))
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        name = re.match(r"- (\S+)", entry)
        if not name:
            continue
        for layer, (width, height) in sorted(via_layers(entry).items()):
            scale = 1000.0 / units
            across = height if layer in horizontal else width
            print("%-34s %-5s %8.0f %8.0f %8.0f %8.2f %8d" % (name.group(1), layer, width * scale, height * scale,
                  across * scale, across * scale / minimum_width[layer], uses[name.group(1)]))
