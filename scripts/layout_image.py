# =============================================================================
# layout_image.py  --  PNG picture of a placed or routed DEF
# =============================================================================
#
# klayout -zz -r scripts/layout_image.py -rd def=DEF -rd out=PNG -rd platform=DIR
#   optional: -rd width=PIXELS (default 600)

import os
import re
import xml.etree.ElementTree as ElementTree

import pya

# ---------------------------------------------------------------- arguments
def_file = globals().get("def")
out_file = globals().get("out")
platform = globals().get("platform")
width = int(globals().get("width", 600))
for name, value in (("def", def_file), ("out", out_file), ("platform", platform)):
    if not value:
        raise RuntimeError(f"layout_image: -rd {name}=... is required")
if not os.path.isfile(def_file):
    raise RuntimeError(f"layout_image: {def_file} does not exist")

# ---------------------------------------------------------------- views
# LEF files: the kit's technology and cells, and the SRAM abstracts that
# the DEF instantiates. The layer map is the kit's own, from its .lyt.
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
with open(def_file) as handle:
    text = handle.read()
for name in sorted(os.listdir(lef_dir)):
    if name.startswith("fakeram") and f" {name[:-4]} " in text:
        lef_files.append(os.path.join(lef_dir, name))

# Cell sizes come from the LEF files, because the reader leaves the cells
# that it builds from LEF without a bounding box.
sizes = {}
for lef in lef_files:
    with open(lef) as handle:
        for name, width_um, height_um in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
            sizes[name] = (float(width_um), float(height_um))

technology = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
layer_map = technology.find("reader-options/lefdef/layer-map").text

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
entries = layer_map[len("layer_map("):-1].strip("'").split("';'")
config.layer_map = pya.LayerMap.from_string("\n".join(entries))
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

layout = pya.Layout()
layout.read(def_file, options)

# The picture is a flat layout of its own: one box for each cell, SRAMs
# apart, the channel blockages, the pins and the die outline. Vias of the
# supply grid are instances too, and are left out.
design = None
for cell in layout.top_cells():
    if cell.name == text.split("DESIGN ", 1)[1].split(None, 1)[0]:
        design = cell
if design is None:
    raise RuntimeError("layout_image: the DEF's design cell was not read")

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
cell_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
blockage_layer = picture.layer(3, 0)
pin_layer = picture.layer(4, 0)
outline_layer = picture.layer(5, 0)

for instance in design.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width_um, height_um = sizes[name]
    box = pya.Box(0, 0, round(width_um / layout.dbu), round(height_um / layout.dbu))
    layer = macro_layer if name.startswith("fakeram") else cell_layer
    canvas.shapes(layer).insert(box.transformed(instance.trans))

# Pins are drawn 1 um larger all round, or they vanish at this scale.
margin = round(1.0 / layout.dbu)
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name == "PLACEMENT_BLK":
        canvas.shapes(blockage_layer).insert(design.shapes(index))
    elif name in ("M4.PIN", "M5.PIN", "M6.PIN"):
        for shape in design.shapes(index).each():
            canvas.shapes(pin_layer).insert(shape.bbox().enlarged(margin, margin))
canvas.shapes(outline_layer).insert(design.bbox())

# ---------------------------------------------------------------- picture
# Cells, SRAMs, channel blockages, pins and the die outline. Supply straps
# and signal routing are left out to keep the picture readable at this size.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

solid, hollow, hatched = 0, 1, 5
styles = [
    ("1/0", "#b8b8b8", "#b8b8b8", solid, 0),      # cells
    ("3/0", "#f0c070", "#e09030", hatched, 1),    # soft blockages
    ("2/0", "#4a78c8", "#1c3f80", solid, 2),      # SRAMs
    ("4/0", "#000000", "#000000", solid, 1),      # pins
    ("5/0", "#000000", "#000000", hollow, 2),     # die outline
]
for source, fill, frame, pattern, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = canvas.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out_file, width, height)
print(f"layout_image: {out_file} ({width} x {height})")
