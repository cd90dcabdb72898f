# Stream a final DEF to GDS with the kit's cell layouts merged in (klayout's Python module)
import os
import re
import sys

import klayout.db as db

def_path, gds_path, top = sys.argv[1], sys.argv[2], sys.argv[3]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "R", "SL")

# The kit's technology file gives the layer map. Its LEF paths are relative to the folder of the DEF, which
# drops the vias of a DEF read from elsewhere with only a warning, so every LEF is named here in full. So are the
# macros' LEFs in GDS_LEFS, without which a mirrored block is placed as if it had no size.
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts
] + [os.path.join(kit, "lef", "fakeram_256x128.lef")] + [
    os.path.abspath(path) for path in os.environ.get("GDS_LEFS", "").split()
]

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# Cells other than the top and the vias are replaced by their layouts from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))


# Layers by number and datatype, and shapes as polygons or texts, since the DEF's layers carry names and its vias
# are read as polygons where a GDS has boxes
def drawn(cell):
    layers = {index: (cell.layout().get_info(index).layer, cell.layout().get_info(index).datatype)
              for index in cell.layout().layer_indexes()}
    shapes = sorted((layers[index], shape.text.to_s() if shape.is_text() else shape.polygon.to_s())
                    for index in layers for shape in cell.shapes(index).each())
    instances = sorted((cell.layout().cell(instance.cell_index).name, instance.cell_inst.cplx_trans.to_s(),
                        instance.cell_inst.size()) for instance in cell.each_inst())
    return shapes, instances


# Blocks below the top (GDS_FILES) are merged cell by cell, not read on top of the kit. Their kit cells and vias
# are already drawn here, and a second read would add every shape again, so a drawn cell keeps its layout and
# must equal the file's. An empty cell, a macro that came from its LEF, takes the file's layout.
def merge_block(path):
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds: ERROR {path} has a database unit of {block.dbu} um, the top {layout.dbu} um")
    mapping = {}
    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        target = layout.cell(source.name)
        if target is not None and not target.is_empty():
            if drawn(target) != drawn(source):
                sys.exit(f"gds: ERROR cell {source.name} of {path} differs from the one already drawn")
            mapping[index] = target.cell_index()
            continue
        if target is None:
            target = layout.create_cell(source.name)
        target.copy_shapes(source)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            properties = layout.properties_id(block.properties(instance.prop_id)) if instance.prop_id else 0
            target.insert(array, properties)
        mapping[index] = target.cell_index()


for extra in os.environ.get("GDS_FILES", "").split():
    merge_block(extra)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The kit ships no SRAM layout, so fakeram cells stay empty, as in a stock block. Any other empty cell is an error.
allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", r"fakeram_.*"))
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_path)
print(f"gds: {gds_path}, {merged.cells()} cells")
