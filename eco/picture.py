import re
from pathlib import Path

import pya

# run as: klayout -zz -r eco/picture.py -rd build=build/eco/ddc_top -rd abstract=CHANNEL.lef -rd out=PNG
kit = dict(re.findall(r"^set (kit_\w+) \{?(.*?)\}?$", Path("build/kit/kit.tcl").read_text(), re.M))
lefs = [kit["kit_tech_lef"], kit["kit_cell_lef"]] + kit["kit_macro_lefs"].split() + [abstract]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(f"{build}/final.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.active_cellview().layout()
top = layout.top_cell()

# the ECO's cells, marked by kind
changed = [line.split() for line in Path(f"{build}/eco/cells_changed.txt").read_text().splitlines() if line.strip()]
if not changed:
    raise RuntimeError("picture: no changed cells listed")
marks = {
    "added": layout.layer(pya.LayerInfo(250, 0, "ADDED")),
    "resized": layout.layer(pya.LayerInfo(251, 0, "RESIZED")),
    "moved": layout.layer(pya.LayerInfo(252, 0, "MOVED")),
    "removed": layout.layer(pya.LayerInfo(253, 0, "REMOVED")),
}
sizes = {cell.name: cell.bbox() for cell in layout.each_cell()}
region = pya.Box()
for kind, name, master, x, y in changed:
    origin = pya.Point(round(float(x) / layout.dbu), round(float(y) / layout.dbu))
    outline = sizes.get(master, pya.Box(0, 0, 2000, 3780))
    box = pya.Box(origin.x, origin.y, origin.x + max(outline.width(), 2000), origin.y + max(outline.height(), 3780))
    top.shapes(marks[kind]).insert(box)
    region += box

# the register beside access_rdata and its wires, then the whole die with every changed cell
register = pya.Box()
for kind, name, master, x, y in changed:
    if "overrange_by_band" in name or re.fullmatch(r"u_reg_file.overrange_read_\d", name):
        point = pya.Point(round(float(x) / layout.dbu), round(float(y) / layout.dbu))
        register += pya.Box(point, point)
if register.empty():
    raise RuntimeError("picture: the register's flip-flops are not among the changed cells")
record = pya.Box()
for kind, name, master, x, y in changed:
    if name.startswith("u_reg_port."):
        point = pya.Point(round(float(x) / layout.dbu), round(float(y) / layout.dbu))
        record += pya.Box(point, point)
if record.empty():
    raise RuntimeError("picture: the register port's record is not among the changed cells")

# display list, bottom first: the wires, then every changed cell by kind
names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
metals = {"Metal2": 0xc8d4ec, "Metal3": 0xc8e4cc, "Metal4": 0xecdcc4, "Metal5": 0xf4d8d8, "TopMetal1": 0xdccce8}


def show(index, colour, width=1):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
for metal, colour in metals.items():
    if metal in names:
        show(names[metal], colour)
show(marks["removed"], 0x404040, 2)
show(marks["moved"], 0x2ca02c, 2)
show(marks["resized"], 0x1f77b4, 2)
show(marks["added"], 0xd62728, 2)


def picture(path, box):
    scale = 1600 / max(box.width(), box.height())
    view.save_image_with_options(path, round(box.width() * scale), round(box.height() * scale), 0, 1, 0, box, False)
    print(f"picture: {path}")


picture(out, register.enlarged(pya.Vector(60000, 60000)).to_dtype(layout.dbu))
picture(out.replace(".png", "_record.png"), record.enlarged(pya.Vector(30000, 30000)).to_dtype(layout.dbu))
picture(out.replace(".png", "_die.png"), top.bbox().to_dtype(layout.dbu))
print(f"picture: {len(changed)} cells marked, ECO region {region.to_dtype(layout.dbu)}, register {register.to_dtype(layout.dbu)}")
