import re
import sys

import pya

views = {}
with open(views_file) as file:
    for line in file:
        key, *paths = line.split()
        views[key] = paths

# kit cells and macros, which the layout takes in place of their LEF views
libraries = []
for path in views["gds"]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = views["map"][0]
config.lef_files = views["lef"]
config.read_lef_with_def = False
config.macro_layouts = libraries
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)

# every placed master must have come with its layout
with open(def_file) as file:
    text = file.read()
top = layout.cell(re.search(r"^DESIGN (\S+) ;", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
empty = sorted(name for name in masters if layout.cell(name) is None or layout.cell(name).is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} masters without layout, first {empty[0]}")

# every port has a pin shape and a label on its layer
pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(2), re.M))
labels = set()
shapes = 0
for info in layout.layer_infos():
    index = layout.layer(info)
    for shape in top.shapes(index).each():
        if shape.is_text() and info.datatype == 25:
            labels.add(shape.text_string)
        elif info.datatype == 2:
            shapes += 1
missing = sorted(port for port in ports if port.replace("\\", "") not in labels)
if missing:
    sys.exit(f"gds: {len(missing)} ports without a label, first {missing[0]}")
if shapes < len(ports):
    sys.exit(f"gds: {shapes} pin shapes for {len(ports)} ports")

layout.write(gds_file)
print(f"gds: {top.name} with {len(masters)} masters, {len(ports)} ports labelled, {shapes} pin shapes, written to {gds_file}")
