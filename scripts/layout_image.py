import os
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
    lefs.append(kit + "/sg13g2_sram/lef/" + macro + ".lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
# cells take their outline from the LEF, or they stay empty. Each instance keeps its DEF name, which begins with its unit.
config.macro_resolution_mode = 1
config.instance_property_name = "name"
options.lefdef_config = config
placed = pya.Layout()
placed.read(source, options)
top = placed.top_cell()

# one colour for each unit, macros dark, glue and repair cells grey
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
           0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896, 0xc5b0d5, 0xc49c94, 0xf7b6d2, 0xdbdb8d, 0x9edae5]
layers = {}
centres = {}
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    if not name:
        continue
    # filler cells are left out, and clock-tree and repair cells, whose names can carry a unit's net name, go
    # with the top level
    if instance.cell.name.startswith("sg13g2_fill"):
        continue
    box = instance.bbox()
    if instance.cell.name.startswith("RM_"):
        group = "macro"
    elif "." in name and name.startswith("u_"):
        group = name.split(".")[0]
    else:
        group = "top"
    if group not in layers:
        layers[group] = picture.layer(len(layers) + 1, 0, group)
    canvas.shapes(layers[group]).insert(box)
    centres.setdefault(group, []).append(box.center())
outline = picture.layer(0, 0, "outline")
canvas.shapes(outline).insert(top.bbox())

# unit names at the middle of their cells
labels = picture.layer(100, 0, "labels")
for group, points in centres.items():
    if group in ("macro", "top"):
        continue
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    text = pya.Text(group, x, y)
    text.size = int(12 / picture.dbu)
    text.halign = pya.Text.HAlignCenter
    canvas.shapes(labels).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "12")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
units = [group for group in sorted(layers) if group not in ("macro", "top")]
for group in sorted(layers):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (picture.get_info(layers[group]).layer)
    properties.name = group
    if group == "macro":
        colour = 0x303040
    elif group == "top":
        colour = 0xa0a0a0
    else:
        colour = palette[units.index(group) % len(palette)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "0/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 1000)
print("groups: " + ", ".join(sorted(layers)))
