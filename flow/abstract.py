#!/usr/bin/env python3
import re
import sys

import klayout.db as db

KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    sys.exit("abstract: " + message)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(str(error))


def keepout(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
    if not units or not section:
        fail("the DEF has no units or no blockages")
    boxes = {}
    for layer, *corners in re.findall(
            r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        boxes.setdefault(layer, []).append(tuple(int(value) for value in corners))
    shapes = {layer: boxes.get(layer, []) for layer in KEEPOUT_LAYERS}
    first = shapes[KEEPOUT_LAYERS[0]]
    if len(first) != 1 or any(boxes != first for boxes in shapes.values()):
        fail("the keep-out is not one rectangle blocked on %s" % ", ".join(KEEPOUT_LAYERS))
    scale = int(units.group(1))
    return db.Box(*first[0]), scale


def microns(value, scale):
    return ("%.6f" % (value / scale)).rstrip("0").rstrip(".")


def pin_shapes(macro, scale):
    shapes = {}
    for body in re.findall(r"^  PIN \S+\n(.*?)^  END \S+\n", macro, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
                shapes.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail("pin shapes other than rectangles are not handled")
    return shapes


raw_path, def_path, out_path = sys.argv[1:4]
text = read(raw_path)
keepout_box, scale = keepout(read(def_path))

macro = re.search(r"^MACRO mre\n(.*?)^END mre\n", text, re.M | re.S)
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro.group(1), re.M) if macro else None
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not size or not obs:
    fail(raw_path + " has no macro mre with a size and obstructions")
die = db.Box(0, 0, round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
layers = re.findall(r"^\s*LAYER (\S+) ;", obs.group(1), re.M)
pins = pin_shapes(macro.group(1), scale)

# Each layer the block uses is closed over the die, but for the keep-out, which the
# chip places into, and the pin shapes, so that the chip's router reaches them.
lines = ["  OBS"]
for layer in layers:
    open_region = db.Region(keepout_box) + pins.get(layer, db.Region())
    closed = (db.Region(die) - open_region).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    lines.append("    LAYER %s ;" % layer)
    for polygon in sorted(closed.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
        if not polygon.is_box():
            fail("a closed area on %s is not a rectangle" % layer)
        box = polygon.bbox()
        lines.append("      RECT %s %s %s %s ;" % tuple(
            microns(value, scale) for value in (box.left, box.bottom, box.right, box.top)))
lines.append("  END")

text = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
with open(out_path, "w") as file:
    file.write("# obstructions by flow/abstract.py, open over the keep-out and the pins\n" + text)
print("abstract: %d layers closed outside the keep-out %s, written to %s" % (
    len(layers), keepout_box.to_dtype(1.0 / scale), out_path))
