# Layout picture of a stage DEF for the run records: klayout's Python module, one PNG
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
# klayout takes a relative LEF path from the DEF's folder, so the blocks' views are given as absolute paths
config.lef_files = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)] + [os.path.abspath(path) for path in os.environ.get("PICTURE_LEFS", "").split()]
config.produce_cell_outlines = True
# The SRAM has no layout in the kit, so cells are drawn from their LEF geometry
config.macro_resolution_mode = 1
# Each instance keeps its DEF name as property 1, for the blocks' labels
config.instance_property_name = 1

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# At this size the lower layers, the implants and the cell outlines fill the picture, so only M4 and M5 are drawn,
# with the SRAMs' M4 obstructions, and no texts
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
for layer in view.each_layer():
    name = layer.source.split()[0].split("/")[0]
    layer.visible = name in ("M4", "M4.PIN", "M4.OBS", "V4", "M5", "M5.PIN")

# Marked places, such as an ECO's new cells: PICTURE_MARKS="x,y x,y" in um, each drawn as a red frame of 8 um
markers = []
for mark in os.environ.get("PICTURE_MARKS", "").split():
    x, y = (float(value) for value in mark.split(","))
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 4, y - 4, x + 4, y + 4))
    marker.color = 0xE00000
    marker.frame_color = 0xE00000
    marker.line_width = 3
    markers.append(marker)

# Hardened blocks and SRAMs placed at this level, each framed in dark grey with its instance name, since their
# abstracts draw no wires of their own
for instance in view.active_cellview().layout().top_cell().each_inst():
    cell = instance.cell
    if cell.name.startswith("fst_") or cell.name.startswith("fakeram"):
        box = instance.dbbox()
        marker = lay.Marker(view)
        marker.set(box)
        marker.color = 0x404040
        marker.frame_color = 0x404040
        marker.line_width = 2
        marker.dither_pattern = 1
        markers.append(marker)
        label = lay.Marker(view)
        label.set(db.DText(str(instance.property(1) or cell.name),
                           db.DTrans(box.left + 2, box.top - 6)))
        label.color = 0x404040
        markers.append(label)

# Spare-cell clusters (instances spare_CLUSTER_N and their ties), each framed in red
clusters = {}
for instance in view.active_cellview().layout().top_cell().each_inst():
    name = str(instance.property(1) or "")
    if name.startswith("spare_"):
        cluster = re.sub(r"_(tie_[a-z]+|[0-9]+)$", "", name)
        box = instance.dbbox()
        clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
for box in clusters.values():
    marker = lay.Marker(view)
    marker.set(box.enlarged(1.5, 1.5))
    marker.color = 0xE00000
    marker.frame_color = 0xE00000
    marker.line_width = 2
    markers.append(marker)
if clusters:
    print(f"picture: {len(clusters)} spare clusters framed")

height = max(1, round(width * view.box().height() / max(view.box().width(), 1e-9)))
view.save_image(png_path, width, height)
print(f"picture: {png_path}, {width} x {height} px")
