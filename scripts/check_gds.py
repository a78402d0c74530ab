import re
import sys

import pya

ROUTING = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
           "TopVia1", "TopMetal1"}
CHIP_ONLY = {"TopVia2", "TopMetal2"}
KEEPOUT_LAYER = "Metal1"


def fail(message):
    print("GDS check: FAIL: " + message)
    sys.exit(1)


with open(def_file) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if not units or not die or not blockages:
    fail("no units, die area or blockages in " + def_file)
scale = int(units.group(1))
keepouts = re.findall(r"- LAYER %s[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % KEEPOUT_LAYER,
                      blockages.group(1))
if len(keepouts) != 1:
    fail("%d routing blockages on %s, not one keep-out" % (len(keepouts), KEEPOUT_LAYER))
expected = pya.DBox(*(int(value) / scale for value in die.groups()))

with open(layer_file) as file:
    names = {tuple(int(value) for value in source.split("/")): name for name, source in re.findall(
        r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", file.read())}

layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail("cannot read %s: %s" % (gds_file, error))
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    fail("top cells %s, not %s alone" % (tops, top_cell))
top = layout.cell(top_cell)
box = top.dbbox()
if box != expected:
    fail("%s spans %s, the die is %s" % (top_cell, box, expected))
print("top cell %s, %d cells below it, bounding box %s as the die" % (top_cell, layout.cells() - 1, box))

# Nothing of the block's routing stands in the keep-out, and nothing at all on the chip's
# layers. Other layers may reach into the keep-out from the cells at its edge.
keepout = pya.Box(*(round(int(value) / scale / layout.dbu) for value in keepouts[0]))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))
    layer = name.split(".")[0]
    if layer in CHIP_ONLY and not top.begin_shapes_rec(index).at_end():
        fail("shapes on %s" % name)
    if name.endswith(".boundary"):
        continue
    inside = pya.Region(top.begin_shapes_rec_touching(index, keepout)) & pya.Region(keepout)
    if inside.is_empty():
        continue
    if layer in ROUTING:
        fail("%s has %.3f um2 inside the keep-out" % (name, inside.area() * layout.dbu ** 2))
    depth = max(min(shape.bbox().right - keepout.left, shape.bbox().top - keepout.bottom)
                for shape in inside.each())
    print("%s reaches %.3f um into the keep-out" % (name, depth * layout.dbu))
print("GDS check: passed, keep-out %s free of routing layers" % keepout.to_dtype(layout.dbu))
