# ----------------------------------------------------------------------------
# check_abstract.py : LEF abstract against the level's GDS
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lyt", required=True, help="technology file whose DEF layer map wrote the GDS")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

failures = []
passed = []

# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
# The DEF reader's map names each metal, its .PIN and .LABEL purposes and DIEAREA.
with open(arguments.lyt) as file:
    technology = file.read()
layer_map = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
    layer_map[name] = (int(layer), int(datatype))
if "DIEAREA" not in layer_map:
    sys.exit("check_abstract: no DIEAREA in the layer map of %s" % arguments.lyt)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
macro = None
size = None
foreign = (0.0, 0.0)
origin = (0.0, 0.0)
pins = {}
pin = None
layer = None
in_obstruction = False

with open(arguments.lef) as file:
    for line in file:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if in_obstruction:
            in_obstruction = keyword != "END"
            continue
        if keyword == "MACRO":
            if macro is not None:
                sys.exit("check_abstract: %s holds more than one macro" % arguments.lef)
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "FOREIGN" and len(words) >= 4:
            foreign = (float(words[2]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER" and pin is not None:
            layer = words[1]
        elif keyword == "RECT" and pin is not None:
            values = [float(value) for value in words[1:] if value != "MASK"][-4:]
            pin["shapes"].append((layer, values))
        elif keyword == "POLYGON" and pin is not None:
            failures.append("pin %s: polygon ports are not compared" % pin["name"])
        elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
            pin = None

if macro is None or size is None:
    sys.exit("check_abstract: no MACRO with a SIZE in %s" % arguments.lef)
if origin != (0.0, 0.0):
    sys.exit("check_abstract: ORIGIN %g %g of %s is not handled" % (origin + (macro,)))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(arguments.gds)
if not layout.has_cell(macro):
    sys.exit("check_abstract: %s holds no cell %s" % (arguments.gds, macro))
top = layout.cell(macro)
if not top.is_top():
    failures.append("cell %s is not a top cell of %s" % (macro, arguments.gds))


# LEF microns to layout units, the FOREIGN point taken as the cell's origin
def to_box(values):
    left, bottom, right, top_edge = values
    return db.DBox(left - foreign[0], bottom - foreign[1], right - foreign[0], top_edge - foreign[1]).to_itype(layout.dbu)


def layer_index(name):
    if name not in layer_map:
        return None
    number, datatype = layer_map[name]
    return layout.find_layer(number, datatype)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
outline = to_box((0.0, 0.0, size[0], size[1]))
boundary_layer = layer_index("DIEAREA")
boundaries = [] if boundary_layer is None else [shape.bbox() for shape in top.shapes(boundary_layer).each()]
if len(boundaries) != 1:
    failures.append("outline: %d boundary shapes on DIEAREA %d/%d, one expected"
                    % ((len(boundaries),) + layer_map["DIEAREA"]))
elif boundaries[0] != outline:
    failures.append("outline: GDS boundary %s, LEF SIZE %g BY %g gives %s"
                    % (boundaries[0].to_dtype(layout.dbu), size[0], size[1], outline.to_dtype(layout.dbu)))
elif not top.bbox().inside(outline):
    failures.append("outline: shapes reach %s, outside the LEF outline %s"
                    % (top.bbox().to_dtype(layout.dbu), outline.to_dtype(layout.dbu)))
else:
    passed.append("outline   %g x %g um, GDS boundary equal, nothing drawn outside" % size)

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Each LEF port shape must stand on the pin purpose exactly, be covered by drawn metal
# (the merge copies pins there), and the pin must carry a label of its name inside one
# of its shapes.
labels = {}
for name, (number, datatype) in layer_map.items():
    if not name.endswith(".LABEL"):
        continue
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        labels.setdefault(text.string, []).append((name[: -len(".LABEL")], db.Point(text.x, text.y)))

signal_pins = [entry for entry in pins.values() if entry["use"] not in ("POWER", "GROUND")]
if not signal_pins:
    failures.append("pins: the LEF has no signal pin")
shape_count = 0
for entry in signal_pins:
    name = entry["name"]
    if not entry["shapes"]:
        failures.append("pin %s: no port shape in the LEF" % name)
        continue
    labelled = False
    for layer_name, values in entry["shapes"]:
        shape_count += 1
        box = to_box(values)
        where = "%s %s" % (layer_name, box.to_dtype(layout.dbu))
        pin_layer = layer_index(layer_name + ".PIN")
        drawn_layer = layer_index(layer_name)
        if pin_layer is None or not any(shape.bbox() == box and shape.is_box()
                                        for shape in top.shapes(pin_layer).each_touching(box)):
            failures.append("pin %s: no pin shape at %s" % (name, where))
        drawn = db.Region()
        if drawn_layer is not None:
            for shape in top.shapes(drawn_layer).each_touching(box):
                drawn.insert(shape.polygon)
        if not (db.Region(box) - drawn).is_empty():
            failures.append("pin %s: drawn metal does not cover %s" % (name, where))
        for label_layer, point in labels.get(name, []):
            if label_layer == layer_name and box.contains(point):
                labelled = True
    if not labelled:
        failures.append("pin %s: no label inside its shapes" % name)

# Every label names a pin of the abstract.
strays = sorted(name for name in labels if name not in pins)
for name in strays:
    failures.append("label %s: no such pin in the LEF" % name)

passed.append("pins      %d signal pins, %d shapes, each with pin shape, drawn metal and label" % (len(signal_pins), shape_count))
passed.append("labels    %d names in the GDS, each a LEF pin" % len(labels))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
with open(arguments.report, "w") as report:
    report.write("abstract of %s: %s against %s\n" % (macro, arguments.lef, arguments.gds))
    if failures:
        for text in failures[:30]:
            report.write("FAIL  %s\n" % text)
        if len(failures) > 30:
            report.write("FAIL  and %d more\n" % (len(failures) - 30))
    else:
        for text in passed:
            report.write("PASS  %s\n" % text)
with open(arguments.report) as report:
    print(report.read(), end="")
sys.exit(1 if failures else 0)
