# Whole-die layout check of a GDS: cut spacing on V1 to V8 and straight wires on M4 to M7
import collections
import math
import sys

import klayout.db as db

# Minimum cut spacing in nm, by GDS layer, from the kit's design rules. V1 to V3 have longer bounds that depend on
# alignment and end caps, and 18 nm is the shortest of them, so any gap below it is a fault under every one.
CUTS = {"V1": (21, 18), "V2": (25, 18), "V3": (35, 18), "V4": (45, 33), "V5": (55, 33), "V6": (65, 45),
        "V7": (75, 45), "V8": (85, 57)}

# Unidirectional metals: GDS layer, direction, and the largest width across it in nm
WIRES = {"M4": (40, "horizontal", 480), "M5": (50, "vertical", 480), "M6": (60, "horizontal", 640),
         "M7": (70, "vertical", 640)}

BIN_NM = 200
SHOWN = 20

gds_path = sys.argv[1]
layout = db.Layout()
layout.read(gds_path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"layout gaps: {gds_path} has {len(tops)} top cells, expected one")
top = tops[0]
nm = 1000.0 * layout.dbu


def place(x, y):
    return f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um"


def cut_boxes(gds_layer):
    index = layout.find_layer(gds_layer, 0)
    if index is None:
        return []
    boxes = set()
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(shapes.trans())
            box = polygon.bbox()
            if polygon.area() != box.area():
                boxes.add((box.left, box.bottom, box.right, box.top, "shape"))
            else:
                boxes.add((box.left, box.bottom, box.right, box.top, ""))
        shapes.next()
    return sorted(boxes)


# Every pair of distinct cuts closer than the bound, measured corner to corner, and overlapping ones as gap 0.
# Identical cuts drawn twice are one cut.
def cut_faults(name, gds_layer, bound_nm):
    boxes = cut_boxes(gds_layer)
    bound = bound_nm / nm
    bins = collections.defaultdict(list)
    step = BIN_NM / nm
    faults = []
    for number, (left, bottom, right, top_edge, kind) in enumerate(boxes):
        if kind:
            faults.append((0.0, f"{name} cut that is not a rectangle at {place(left, bottom)}"))
        for column in range(int((left - bound) // step), int((right + bound) // step) + 1):
            for row in range(int((bottom - bound) // step), int((top_edge + bound) // step) + 1):
                for other in bins.get((column, row), ()):
                    o_left, o_bottom, o_right, o_top = boxes[other][:4]
                    dx = max(0, o_left - right, left - o_right)
                    dy = max(0, o_bottom - top_edge, bottom - o_top)
                    gap = math.hypot(dx, dy)
                    if gap < bound:
                        faults.append((gap * nm, f"{name} cuts {gap * nm:.0f} nm apart (bound {bound_nm} nm) at "
                                                 f"{place(left, bottom)} and {place(o_left, o_bottom)}"))
        for column in range(int(left // step), int(right // step) + 1):
            for row in range(int(bottom // step), int(top_edge // step) + 1):
                bins[(column, row)].append(number)
    unique = set()
    kept = []
    for gap, text in faults:
        if text not in unique:
            unique.add(text)
            kept.append((gap, text))
    return len(boxes), kept


# A wire of a unidirectional layer, after merging, is one rectangle no wider across its direction than the bound
def wire_faults(name, gds_layer, direction, bound_nm):
    index = layout.find_layer(gds_layer, 0)
    if index is None:
        return 0, []
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    faults = []
    for polygon in region.each():
        box = polygon.bbox()
        if polygon.area() != box.area():
            faults.append((0.0, f"{name} shape with a bend, {box.width() * nm:.0f} x {box.height() * nm:.0f} nm at "
                                f"{place(box.left, box.bottom)}"))
            continue
        across = box.height() if direction == "horizontal" else box.width()
        if across * nm > bound_nm:
            faults.append((0.0, f"{name} wire {across * nm:.0f} nm wide across its direction (bound {bound_nm} nm) "
                                f"at {place(box.left, box.bottom)}"))
    return region.count(), faults


total = 0
for name, (gds_layer, bound_nm) in CUTS.items():
    count, faults = cut_faults(name, gds_layer, bound_nm)
    if name == "V1" and count == 0:
        sys.exit(f"layout gaps: {gds_path} has no V1 cuts, so it is no routed layout")
    total += len(faults)
    closest = min((gap for gap, _ in faults), default=None)
    print(f"layout gaps: {name} {count} cuts, {len(faults)} faults" +
          (f", closest {closest:.0f} nm" if closest is not None else ""))
    for _, text in sorted(faults)[:SHOWN]:
        print(f"  {text}")
for name, (gds_layer, direction, bound_nm) in WIRES.items():
    count, faults = wire_faults(name, gds_layer, direction, bound_nm)
    total += len(faults)
    print(f"layout gaps: {name} {count} merged shapes, {len(faults)} faults")
    for _, text in faults[:SHOWN]:
        print(f"  {text}")

if total:
    print(f"layout gaps: FAIL, {total} faults in {gds_path}")
    sys.exit(1)
print(f"layout gaps: PASS, {gds_path}")
