import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="cut the abstract's obstruction back around its edge pins")
parser.add_argument("--abstract", required=True, help="abstract as write_abstract_lef wrote it")
parser.add_argument("--output", required=True, help="abstract with notched obstructions")
parser.add_argument("--spacing", required=True, help="minimum spacing by layer from the database's technology")
parser.add_argument("--blocks", required=True, help="bounding boxes of the block instances")
parser.add_argument("--gds", required=True, help="streamed layout of the block")
parser.add_argument("--layer-map", required=True, help="KLayout technology file that streamed the layout")
parser.add_argument("--spacings", type=int, default=1, help="notch margin in minimum spacings")
parser.add_argument("--wide-spacings", type=int, default=1, help="reach of the wide-wire check in wide spacings")
args = parser.parse_args()


def fail(text):
    print(f"views lef: {text}")
    sys.exit(1)


# abstract
with open(args.abstract) as handle:
    lines = handle.read().splitlines()

microns = None
size = None
pins = []
obstruction = {}
obstruction_lines = {}
pin = None
use = None
layer = None
in_obstruction = False
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[:2] == ["DATABASE", "MICRONS"]:
        microns = int(words[2])
    elif words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin, use, layer = words[1], None, None
    elif words[0] == "USE" and pin:
        use = words[1]
    elif words[0] == "END" and pin and words[1:2] == [pin]:
        pin = None
    elif words[0] == "OBS":
        in_obstruction = True
    elif words[0] == "END" and in_obstruction:
        in_obstruction = False
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = tuple(float(value) for value in words[1:5])
        if in_obstruction:
            obstruction.setdefault(layer, []).append(box)
            obstruction_lines.setdefault(layer, []).append(number)
        elif pin and use == "SIGNAL":
            pins.append((pin, layer, box))
if microns is None or size is None or not pins or not obstruction:
    fail(f"{args.abstract} lacks units, size, signal pins or obstructions")

# All geometry below is in the stream's database units, so the notches and the shapes compare exactly.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def to_units(value):
    return round(value / dbu)


def to_microns(value):
    return f"{value * dbu:.{len(str(microns)) - 1}f}".rstrip("0").rstrip(".")


def show(box):
    return " ".join(to_microns(value) for value in (box.left, box.bottom, box.right, box.top))


width, height = (to_units(value) for value in size)

spacing = {}
min_width = {}
wide_spacing = {}
with open(args.spacing) as handle:
    for line in handle:
        name, value, width_value, wide_value = line.split()
        spacing[name] = to_units(float(value))
        min_width[name] = to_units(float(width_value))
        if min_width[name] % 2:
            fail(f"the minimum width of {name} is an odd number of stream units")
        wide_spacing[name] = to_units(float(wide_value))

blocks = []
with open(args.blocks) as handle:
    for line in handle:
        name, master, *box = line.split()
        blocks.append((name, master, db.Box(*(to_units(float(value)) for value in box))))

with open(args.layer_map) as handle:
    technology = handle.read()
gds_layers = {name: (int(number), int(datatype))
              for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology)}

# notches, one per pin rectangle on the outline
notches = []
inner = 0
for name, layer, box in pins:
    pin_box = db.Box(*(to_units(value) for value in box))
    if layer not in spacing:
        fail(f"no minimum spacing for {layer}, the layer of pin {name}")
    margin = spacing[layer] * args.spacings
    notch = pin_box.enlarged(margin, margin) & db.Box(0, 0, width, height)
    if 0 < pin_box.left and pin_box.right < width and 0 < pin_box.bottom and pin_box.top < height:
        print(f"views lef: pin {name} on {layer} at {show(pin_box)} is not on the outline, no notch")
        inner += 1
        continue
    notches.append((name, layer, pin_box, notch))

# proof from the layout
foreign = 0
for name, layer, pin_box, notch in notches:
    if layer not in gds_layers or layer + ".PIN" not in gds_layers:
        fail(f"{args.layer_map} maps no stream layer to {layer}")
    wide_margin = max(spacing[layer] * args.spacings, wide_spacing[layer] * args.wide_spacings)
    reach = pin_box.enlarged(wide_margin, wide_margin) & db.Box(0, 0, width, height)
    shapes = db.Region()
    pin_shapes = 0
    for purpose in (layer, layer + ".PIN"):
        index = layout.find_layer(*gds_layers[purpose])
        if index is None:
            continue
        found = db.RecursiveShapeIterator(layout, top, index, reach, True)
        found.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        while not found.at_end():
            shape = found.shape().polygon.transformed(found.trans())
            shapes.insert(shape)
            if purpose.endswith(".PIN") and shape.is_box() and shape.bbox() == pin_box:
                pin_shapes += 1
            found.next()
    if pin_shapes == 0:
        fail(f"the layout holds no pin shape of {name} on {layer} at {show(pin_box)}")

    # Shapes joined to the pin rectangle on its layer are its own net. The obstruction is written
    # with the layer's minimum width as its design-rule width, so no wider shape may come nearer
    # to the pin than the spacing to a wide wire either.
    shapes.merge()
    own = shapes.interacting(db.Region(pin_box))
    for polygon in (shapes - own).each():
        if not (db.Region(polygon) & db.Region(notch)).is_empty():
            print(f"views lef: notch of pin {name} on {layer} at {show(notch)} holds a foreign shape at {show(polygon.bbox())}")
            foreign += 1
            continue
        if (db.Region(polygon) & db.Region(reach)).is_empty():
            continue
        wide = db.Region(polygon).sized(-(min_width[layer] // 2))
        if not wide.is_empty():
            print(f"views lef: a shape wider than {to_microns(min_width[layer])} um at {show(polygon.bbox())} on {layer} "
                  f"lies within {to_microns(wide_margin)} um of pin {name}")
            foreign += 1
    for block, master, box in blocks:
        if box.overlaps(notch):
            print(f"views lef: notch of pin {name} on {layer} at {show(notch)} holds block {block} ({master}) at {show(box)}")
            foreign += 1

layers = sorted({layer for _, layer, _, _ in notches})
counts = ", ".join(f"{layer} {sum(1 for notch in notches if notch[1] == layer)}" for layer in layers)
if foreign:
    fail(f"{foreign} foreign shapes in {len(notches)} notches ({counts}), abstract not written")

# obstructions less the notches, as rectangles in whichever direction gives fewer
replacement = {}
for layer in layers:
    remaining = db.Region()
    for box in obstruction.get(layer, []):
        remaining.insert(db.Box(*(to_units(value) for value in box)))
    for notch in notches:
        if notch[1] == layer:
            remaining -= db.Region(notch[3])
    remaining.merge()
    rectangles = None
    for mode, order in ((db.Polygon.TD_htrapezoids, lambda box: (box.bottom, box.left)),
                        (db.Polygon.TD_vtrapezoids, lambda box: (box.left, box.bottom))):
        pieces = [piece for polygon in remaining.each() for piece in polygon.decompose_trapezoids(mode)]
        if rectangles is None or len(pieces) < len(rectangles):
            rectangles = sorted(pieces, key=lambda piece: order(piece.bbox()))
    if not all(piece.is_box() for piece in rectangles):
        fail(f"the obstruction on {layer} does not split into rectangles")
    if sum(piece.area() for piece in rectangles) != remaining.area():
        fail(f"the rectangles of the obstruction on {layer} overlap")
    replacement[layer] = [piece.bbox() for piece in rectangles]
    for box in replacement[layer]:
        if any(value * microns % round(1 / dbu) for value in (box.left, box.bottom, box.right, box.top)):
            fail(f"the obstruction rectangle {show(box)} on {layer} is off the abstract's grid of 1/{microns} um")
    print(f"views lef: obstruction on {layer} written as {len(rectangles)} rectangles")

# the abstract with the notched layers' rectangles replaced
output = []
skipped = {number for layer in replacement for number in obstruction_lines.get(layer, [])}
for number, line in enumerate(lines):
    if number in skipped:
        continue
    output.append(line)
    words = line.split()
    if in_obstruction and words[:1] == ["LAYER"] and words[1] in replacement:
        output[-1] = f"{line[:len(line) - len(line.lstrip())]}LAYER {words[1]} DESIGNRULEWIDTH {to_microns(min_width[words[1]])} ;"
        indent = line[:len(line) - len(line.lstrip())] + " "
        for box in replacement[words[1]]:
            output.append(f"{indent}RECT  {show(box)} ;")
    if words[:1] == ["OBS"]:
        in_obstruction = True
    elif words[:1] == ["END"]:
        in_obstruction = False
with open(args.output, "w") as handle:
    handle.write("\n".join(output) + "\n")
print(f"views lef: {len(notches)} notches written and checked against {args.gds} ({counts}), "
      f"margin {args.spacings} minimum spacing(s), no foreign shape inside")
if inner:
    print(f"views lef: {inner} signal pin rectangles lie inside the outline and keep the obstruction over them")
