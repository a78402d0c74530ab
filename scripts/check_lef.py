#!/usr/bin/env python3
import re
import sys

import klayout.db as db

TOP_LAYER = "TopMetal1"
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def expect(condition, message):
    print(("ok: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        sys.exit("check_lef: %s" % error)


def routing_layers(tech_text):
    return re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING\s*;", tech_text, re.M)


def def_design(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S).group(1)
    keepouts = {tuple(int(value) for value in box) for box in re.findall(
        r"- LAYER \S+[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)}
    if len(keepouts) != 1:
        sys.exit("check_lef: the DEF has %d routing blockage rectangles, not one keep-out" % len(keepouts))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer,) + placed(box, x, y, orient))
        pins[name] = (direction, use, shapes)
    if len(pins) != int(section.group(1)):
        sys.exit("check_lef: read %d of %s DEF pins" % (len(pins), section.group(1)))
    return units, tuple(die), keepouts.pop(), pins


def placed(box, x, y, orient):
    x0, y0, x1, y1 = (int(value) for value in box)
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
             "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b)}
    if orient not in turns:
        sys.exit("check_lef: pin orientation %s is not handled" % orient)
    corners = [turns[orient](a, b) for a, b in ((x0, y0), (x1, y1))]
    xs = sorted(a + x for a, _ in corners)
    ys = sorted(b + y for _, b in corners)
    return xs[0], ys[0], xs[1], ys[1]


def lef_macro(text, units):
    macro = re.search(r"^MACRO mre\n(.*?)^END mre", text, re.M | re.S)
    if not macro:
        sys.exit("check_lef: no macro mre")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      shapes_of(pin, units))
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    obstructions = shapes_of(obs.group(1), units) if obs else set()
    layers = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
    size = (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None
    return size, pins, obstructions, layers


def shapes_of(text, units):
    shapes = set()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.add((layer,) + tuple(round(float(value) * units) for value in words[1:5]))
        elif words[:1] in (["POLYGON"], ["VIA"]):
            sys.exit("check_lef: shapes other than rectangles are not handled")
    return shapes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


lef_path, def_path, tech_path = sys.argv[1:4]
layers = routing_layers(read(tech_path))
units, die, keepout, def_pins = def_design(read(def_path))
size, pins, obstructions, used_layers = lef_macro(read(lef_path), units)
allowed = layers[:layers.index(TOP_LAYER) + 1]

# outline and keep-out
expect(size == (die[2] - die[0], die[3] - die[1]), "size %s against the DEF's die %s" % (size, die))
expect(FORBIDDEN_LAYER not in used_layers, "no shape on %s" % FORBIDDEN_LAYER)
inside = [shape for shape in obstructions if overlaps(shape[1:], keepout)]
expect(not inside, "no obstruction inside the keep-out %s (%d found)" % (keepout, len(inside)))
pin_inside = [name for name, pin in pins.items() if any(overlaps(shape[1:], keepout) for shape in pin[2])]
expect(not pin_inside, "no pin inside the keep-out (%s)" % " ".join(pin_inside[:4]))

# obstructions close every layer outside the keep-out and the pins
for layer in CLOSED_LAYERS:
    closed = db.Region([db.Box(*shape[1:]) for shape in obstructions if shape[0] == layer])
    open_area = db.Region([db.Box(*keepout)] + [db.Box(*shape[1:]) for pin in pins.values()
                                                 for shape in pin[2] if shape[0] == layer])
    gap = db.Region(db.Box(*die)) - closed - open_area
    expect(closed.count() > 0 and gap.is_empty(),
           "obstructions on %s cover the die outside the keep-out and pins (%d um2 uncovered)" % (
               layer, gap.area() / units / units))
expect(set(shape[0] for shape in obstructions) == set(CLOSED_LAYERS),
       "obstructions on exactly %s" % ", ".join(CLOSED_LAYERS))

# pins against the final layout
expect(set(pins) == set(def_pins), "%d LEF pins and %d DEF pins, the same names" % (len(pins), len(def_pins)))
bad = []
for name in sorted(set(pins) & set(def_pins)):
    direction, use, shapes = pins[name]
    def_direction, def_use, def_shapes = def_pins[name]
    if name in SUPPLY_PINS:
        expect(use == SUPPLY_PINS[name] and shapes and all(shape[0] == SUPPLY_LAYER for shape in shapes),
               "%s: USE %s, %d shapes, all on %s" % (name, use, len(shapes), SUPPLY_LAYER))
        expect(shapes == def_shapes, "%s: shapes at the DEF's positions" % name)
        continue
    on_edge = all(shape[1] == die[0] or shape[2] == die[1] or shape[3] == die[2] or shape[4] == die[3]
                  for shape in shapes)
    if not (shapes and shapes == def_shapes and direction == def_direction and on_edge
            and all(shape[0] in allowed for shape in shapes)):
        bad.append(name)
        print("  %s: %s %s, the DEF has %s %s" % (name, direction, sorted(shapes), def_direction,
                                                  sorted(def_shapes)))
signals = [name for name in pins if name not in SUPPLY_PINS]
expect(signals and not bad, "%d of %d signal pins on the edge, on %s or below, with the DEF's direction "
       "and position" % (len(signals) - len(bad), len(signals), TOP_LAYER))

if failures:
    print("LEF check: FAIL, %d failed" % len(failures))
    sys.exit(1)
print("LEF check: passed")
