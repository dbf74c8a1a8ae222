# Partition pins in the LEF and the layout

import os
import re
import sys
from collections import defaultdict

import klayout.db as kdb

level = os.environ["LEVEL"]
handoff = os.environ.get("HANDOFF", "build/handoff")
work = os.environ.get("WORK", "build/checks/handoff")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
check = "handoff_pins %s" % level
gds_file = os.path.join(handoff, level, level + ".gds")
lef_file = os.path.join(work, level + ".lef_pins.tsv")


def give_up(message):
    print("FAIL %s layout: %s" % (check, message))
    sys.exit(1)


for name in (gds_file, lef_file):
    if not os.path.exists(name):
        give_up("missing %s" % name)

# Take the pin and label layers of each metal from the platform's layer map
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
with open(tech_file) as stream:
    layer_map = dict(re.findall(r"'(M\d\.(?:PIN|LABEL)) : (\d+/\d+)'", stream.read()))
if not layer_map:
    give_up("no pin layers in %s" % tech_file)
print("handoff_pins: %d pin and label layers from %s" % (len(layer_map), tech_file))

layout = kdb.Layout()
layout.read(gds_file)
top = layout.cell(level)
if top is None:
    give_up("no cell %s in %s" % (level, gds_file))


def to_grid(microns):
    return int(round(microns / layout.dbu))


def describe(shapes):
    return ", ".join("%s (%s)" % (shape[0], " ".join("%.3f" % (value * layout.dbu) for value in shape[1:]))
                     for shape in sorted(shapes))


# Name each pin shape of the top cell by the label that lies on it. A supply
# is labelled on one of its shapes only, so its other shapes stay unnamed.
gds_pins = defaultdict(set)
unnamed = set()
stray_labels = []
for key, spec in layer_map.items():
    metal, kind = key.split(".")
    if kind != "PIN":
        continue
    number, datatype = (int(part) for part in spec.split("/"))
    pin_index = layout.find_layer(number, datatype)
    label_spec = layer_map.get(metal + ".LABEL")
    label_index = None
    if label_spec:
        label_index = layout.find_layer(*(int(part) for part in label_spec.split("/")))
    boxes = []
    if pin_index is not None:
        boxes = [shape.bbox() for shape in top.shapes(pin_index).each()]
    labels = []
    if label_index is not None:
        labels = [(shape.text.string, shape.text.trans.disp) for shape in top.shapes(label_index).each(kdb.Shapes.STexts)]
    named = set()
    for text, point in labels:
        hits = [box for box in boxes if box.contains(kdb.Point(point.x, point.y))]
        if not hits:
            stray_labels.append("%s on %s" % (text, metal))
        for box in hits:
            gds_pins[text].add((metal, box.left, box.bottom, box.right, box.top))
            named.add((box.left, box.bottom, box.right, box.top))
    for box in boxes:
        corners = (box.left, box.bottom, box.right, box.top)
        if corners not in named:
            unnamed.add((metal,) + corners)

# read the LEF pins that the Liberty check listed
lef_pins = defaultdict(set)
supplies = set()
with open(lef_file) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            give_up("unparsed line in %s: %r" % (lef_file, line))
        name, use, metal = fields[:3]
        corners = tuple(to_grid(float(value)) for value in fields[3:])
        lef_pins[name].add((metal,) + corners)
        if use in ("POWER", "GROUND"):
            supplies.add(name)

problems = []
for name in sorted(set(lef_pins) | set(gds_pins)):
    if name not in gds_pins:
        problems.append("%s has no labelled pin in the layout" % name)
    elif name not in lef_pins:
        problems.append("%s is in the layout, not in the LEF" % name)
    elif name in supplies:
        if not gds_pins[name] <= lef_pins[name]:
            problems.append("supply %s has layout pin shapes that its LEF pin lacks" % name)
    elif gds_pins[name] != lef_pins[name]:
        problems.append("%s is at %s in the LEF and %s in the layout" % (
            name, describe(lef_pins[name]), describe(gds_pins[name])))

# every unnamed layout pin shape must be a supply shape of the LEF, and every LEF supply shape must be in the layout
supply_shapes = set()
for name in supplies:
    supply_shapes |= lef_pins[name]
for shape in sorted(unnamed - supply_shapes):
    problems.append("unlabelled layout pin shape %s is no LEF supply shape" % (shape,))
missing = supply_shapes - unnamed
for name in supplies:
    missing -= gds_pins.get(name, set())
if missing:
    problems.append("%d LEF supply shapes are not pin shapes in the layout" % len(missing))
for label in stray_labels:
    problems.append("label %s lies on no pin shape" % label)

signals = len(set(lef_pins) - supplies)
if problems:
    items = "1 item" if len(problems) == 1 else "%d items" % len(problems)
    print("FAIL %s layout: the LEF and %s differ in %s: %s" % (
        check, gds_file, items, "; ".join(problems[:10])))
    sys.exit(1)
print("PASS %s layout: %d signal pins match by name, layer and shape, and %d supply shapes of %s" % (
    check, signals, len(supply_shapes), ", ".join(sorted(supplies))))
