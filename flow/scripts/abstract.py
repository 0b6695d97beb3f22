# Abstract obstructions

# Run as: ABSTRACT_DB=final.odb ABSTRACT_IN=bloated.lef ABSTRACT_OUT=block.lef openroad -python -exit abstract.py
#
# write_abstract_lef -bloat_occupied_layers puts one obstruction over the whole block on every layer
# with a shape. This rewrites three of them. M7 is obstructed only between the reserved bands, a
# minimum spacing clear of each band, so that the chip can route on every reserved track. M8 and M9
# are obstructed everywhere except on the supply straps and a minimum spacing around them, so that
# the straps stay reachable as the VDD and VSS pins.

import os
import re
import sys

import odb

RESERVED_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")


def fail(text):
    print(f"ERROR abstract: {text}", flush=True)
    sys.exit(1)


def progress(text):
    print(f"abstract: {text}", flush=True)


def subtract(box, holes):
    """Return rectangles that cover box minus the union of holes."""
    pieces = [box]
    for hole in holes:
        hx0, hy0, hx1, hy1 = hole
        kept = []
        for x0, y0, x1, y1 in pieces:
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                kept.append((x0, y0, x1, y1))
                continue
            if y0 < hy0:
                kept.append((x0, y0, x1, hy0))
            if hy1 < y1:
                kept.append((x0, hy1, x1, y1))
            middle0, middle1 = max(y0, hy0), min(y1, hy1)
            if x0 < hx0:
                kept.append((x0, middle0, hx0, middle1))
            if hx1 < x1:
                kept.append((hx1, middle0, x1, middle1))
        pieces = kept
    return pieces


def inside(shape, boxes):
    x0, y0, x1, y1 = shape
    return any(bx0 <= x0 and by0 <= y0 and x1 <= bx1 and y1 <= by1 for bx0, by0, bx1, by1 in boxes)


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# collect every routed shape by layer
def layer_shapes(block, names):
    shapes = {name: [] for name in names}
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            while walker.getNextPath(path):
                while walker.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        for layer_name, via_box in via_boxes(via, path_shape.point.x(), path_shape.point.y()):
                            if layer_name in shapes:
                                shapes[layer_name].append(via_box)
                    elif shape.getTechLayer().getName() in shapes:
                        shapes[shape.getTechLayer().getName()].append(box_tuple(shape))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if via is None:
                        fail(f"special via without a definition at {box_tuple(sbox)}")
                    for layer_name, via_box in via_boxes(via, *sbox.getViaXY()):
                        if layer_name in shapes:
                            shapes[layer_name].append(via_box)
                elif sbox.getTechLayer().getName() in shapes:
                    shapes[sbox.getTechLayer().getName()].append(box_tuple(sbox))
    return shapes


def via_boxes(via, x, y):
    boxes = []
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None:
            boxes.append((layer.getName(),
                          (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())))
    return boxes


# read the finished layout
database_path = os.environ.get("ABSTRACT_DB")
source_path = os.environ.get("ABSTRACT_IN")
target_path = os.environ.get("ABSTRACT_OUT")
if not database_path or not source_path or not target_path:
    fail("ABSTRACT_DB, ABSTRACT_IN and ABSTRACT_OUT must be set")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
tech = database.getTech()
units = block.getDbUnitsPerMicron()
die = box_tuple(block.getDieArea())

# find the reserved bands, which the floorplan laid as M7 obstructions
reserved = tech.findLayer(RESERVED_LAYER)
bands = sorted(box_tuple(obstruction.getBBox()) for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer().getName() == RESERVED_LAYER)
if not bands:
    fail(f"the layout has no {RESERVED_LAYER} obstructions, so the reserved bands are unknown")
for band in bands:
    if band[1] > die[1] or band[3] < die[3]:
        fail(f"reserved band {band} does not span the die's height")
progress(f"{len(bands)} reserved {RESERVED_LAYER} bands, from x = {bands[0][0] / units} "
         f"to {bands[-1][2] / units} um")

# obstruct M7 between the bands, a spacing clear of them
spacing = reserved.getSpacing()
free_spans = []
edges = [die[0]] + [edge for band in bands for edge in (band[0], band[2])] + [die[2]]
for left, right in zip(edges[0::2], edges[1::2]):
    start = left if left == die[0] else left + spacing
    end = right if right == die[2] else right - spacing
    if end > start:
        free_spans.append((start, die[1], end, die[3]))

# check that every M7 shape of the block lies under that obstruction
names = (RESERVED_LAYER,) + SUPPLY_LAYERS
shapes = layer_shapes(block, names)
for inst in block.getInsts():
    for obstruction in inst.getMaster().getObstructions():
        if obstruction.getTechLayer() is not None and obstruction.getTechLayer().getName() == RESERVED_LAYER:
            fail(f"cell {inst.getName()} has an {RESERVED_LAYER} obstruction, which this script does not place")
outside = [shape for shape in shapes[RESERVED_LAYER] if not inside(shape, free_spans)]
if outside:
    fail(f"{len(outside)} {RESERVED_LAYER} shapes reach into a reserved band or its spacing, "
         f"the first at {[value / units for value in outside[0]]}")
progress(f"{len(shapes[RESERVED_LAYER])} {RESERVED_LAYER} shapes lie between the bands")

# obstruct M8 and M9 around the supply straps
supply = {name: [] for name in SUPPLY_LAYERS}
for net_name in SUPPLY_NETS:
    term = block.findBTerm(net_name)
    if term is None:
        fail(f"the layout has no {net_name} pin")
    for pin in term.getBPins():
        for pin_box in pin.getBoxes():
            layer = pin_box.getTechLayer().getName()
            if layer in supply:
                supply[layer].append(box_tuple(pin_box))
supply_obstructions = {}
for layer_name in SUPPLY_LAYERS:
    if not supply[layer_name]:
        fail(f"no supply strap on {layer_name}")
    stray = [shape for shape in shapes[layer_name] if not inside(shape, supply[layer_name])]
    if stray:
        fail(f"{len(stray)} {layer_name} shapes lie off the supply straps, "
             f"the first at {[value / units for value in stray[0]]}")
    clearance = tech.findLayer(layer_name).getSpacing()
    holes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
             for x0, y0, x1, y1 in supply[layer_name]]
    supply_obstructions[layer_name] = subtract(die, holes)
    progress(f"{layer_name}: {len(supply[layer_name])} strap shapes, "
             f"{len(supply_obstructions[layer_name])} obstruction rectangles")

# rewrite the obstructions of the bloated abstract
replaced = {RESERVED_LAYER: free_spans, **supply_obstructions}
with open(source_path) as source:
    lines = source.read().split("\n")
try:
    start = lines.index("  OBS")
    end = lines.index("  END", start)
except ValueError:
    fail(f"{source_path} has no OBS section")
layers = []
current = None
for line in lines[start + 1:end]:
    layer_match = re.fullmatch(r"\s*LAYER (\S+) ;", line)
    rect_match = re.fullmatch(r"\s*RECT\s+(.+) ;", line)
    if layer_match:
        current = [layer_match.group(1), []]
        layers.append(current)
    elif rect_match and current is not None:
        current[1].append(line)
    else:
        fail(f"unparsed line in the OBS section of {source_path}: '{line}'")
found = {name for name, _ in layers}
for name in replaced:
    if name not in found:
        fail(f"the bloated abstract has no {name} obstruction to replace")
section = ["  OBS"]
for name, rect_lines in layers:
    section.append(f"    LAYER {name} ;")
    if name in replaced:
        section.extend(f"     RECT  {x0 / units:g} {y0 / units:g} {x1 / units:g} {y1 / units:g} ;"
                       for x0, y0, x1, y1 in replaced[name])
    else:
        section.extend(rect_lines)
lines[start:end] = section
with open(target_path, "w") as target:
    target.write("\n".join(lines))
progress(f"wrote {target_path}")
