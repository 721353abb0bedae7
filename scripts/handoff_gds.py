#-------------------------------------------------------------------------------
# handoff_gds.py : GDS against the abstract LEF in KLayout
#-------------------------------------------------------------------------------

import re
import sys

import klayout.db as kdb

# sky130 GDS layers of the routing metals, drawing, pin and label purposes
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
BOUNDARY = (235, 4)
SUPPLY_LAYER = "met5"

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL: {message}")


def error(message):
    print(f"ERROR: {message}")
    sys.exit(2)


#-------------------------------------------------------------------------------
# Abstract LEF
#-------------------------------------------------------------------------------

def read_lef(path):
    macro, size, pins = None, None, {}
    pin, layer, uses = None, None, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                if len(words) < 5 or words[2] != "BY":
                    error(f"{path} line {number}: unparsed SIZE")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "USE" and pin:
                uses[pin] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                if len(words) < 5:
                    error(f"{path} line {number}: unparsed RECT")
                pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if macro is None or size is None:
        error(f"{path} has no MACRO or no SIZE")
    if not pins:
        error(f"{path} has no pin")
    return macro, size, pins, uses


if len(sys.argv) != 3:
    print("usage: handoff_gds.py GDS LEF")
    sys.exit(2)
gds_path, lef_path = sys.argv[1:]

macro, size, pins, uses = read_lef(lef_path)
print(f"LEF macro {macro}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")

#-------------------------------------------------------------------------------
# Layout
#-------------------------------------------------------------------------------

layout = kdb.Layout()
try:
    layout.read(gds_path)
except Exception as exception:
    error(f"{gds_path} not read: {exception}")
dbu = layout.dbu

tops = [cell.name for cell in layout.top_cells()]
print(f"GDS top cells: {', '.join(tops)}; {layout.cells()} cells")
if tops != [macro]:
    fail(f"top cells {tops}, expected only {macro}")
top = layout.cell(macro)
if top is None:
    print(f"handoff_gds: {failures} failures")
    sys.exit(1)

box = top.bbox()
width, height = box.width() * dbu, box.height() * dbu
print(f"GDS bounding box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
      f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}), {width:.3f} x {height:.3f} um")
if box.left != 0 or box.bottom != 0 or abs(width - size[0]) > dbu / 2 or abs(height - size[1]) > dbu / 2:
    fail(f"bounding box {width:.3f} x {height:.3f} um from ({box.left * dbu}, {box.bottom * dbu}), "
         f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um from the origin")

boundary = layout.find_layer(*BOUNDARY)
if boundary is None or top.shapes(boundary).is_empty():
    fail("no placement boundary (235/4) in the top cell")
else:
    outline = kdb.Region(top.shapes(boundary)).bbox()
    if outline != kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu)):
        fail(f"placement boundary {outline} differs from the LEF SIZE")

# A cell without shapes or instances is a view the merge did not find
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
if empty:
    fail(f"{len(empty)} empty cells, first {empty[:5]}")

masters = {}
for instance in top.each_inst():
    masters[instance.cell.name] = masters.get(instance.cell.name, 0) + 1
for name in sorted(name for name in masters if name.startswith("sky130_sram_")):
    print(f"SRAM layout {name}: {masters[name]} instances, "
          f"{layout.cell(name).bbox().width() * dbu:.2f} x {layout.cell(name).bbox().height() * dbu:.2f} um")

#-------------------------------------------------------------------------------
# Pins and labels
#-------------------------------------------------------------------------------

def layer_index(layer, purpose):
    if layer not in METALS:
        return None
    return layout.find_layer(METALS[layer], purpose)


def micron_box(rect):
    return kdb.Box(*(round(value / dbu) for value in rect))


labels = {}
for layer in METALS:
    index = layer_index(layer, LABEL)
    if index is None:
        continue
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        text = shape.text
        labels.setdefault((layer, text.string), []).append(kdb.Point(text.x, text.y))

pin_regions = {}
for layer in METALS:
    index = layer_index(layer, PIN)
    pin_regions[layer] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()

unlabelled, uncovered, off_layer = [], [], []
for name, rects in pins.items():
    if not rects:
        fail(f"LEF pin {name} has no shape")
        continue
    for layer, rect in rects:
        if layer not in METALS:
            off_layer.append(f"{name} on {layer}")
            continue
        missing = kdb.Region(micron_box(rect)) - pin_regions[layer]
        if not missing.is_empty():
            uncovered.append(name)
            break
    points = [point for layer, rect in rects for point in labels.get((layer, name), [])
              if micron_box(rect).contains(point)]
    if not points:
        unlabelled.append(name)

print(f"LEF pins with a GDS pin shape and a label inside it: "
      f"{len(pins) - len(set(uncovered) | set(unlabelled))} of {len(pins)}")
if off_layer:
    fail(f"{len(off_layer)} LEF pin shapes off the metal layers, first {off_layer[:5]}")
if uncovered:
    fail(f"{len(uncovered)} LEF pins without a GDS pin shape under them, first {uncovered[:5]}")
if unlabelled:
    fail(f"{len(unlabelled)} LEF pins without a GDS label inside them, first {unlabelled[:5]}")

#-------------------------------------------------------------------------------
# Supply layer
#-------------------------------------------------------------------------------

# The LEF leaves the supply layer open but for the supply pins, so nothing
# else of the layout may stand on it.
supply = kdb.Region()
for name, rects in pins.items():
    if uses.get(name) in ("POWER", "GROUND"):
        for layer, rect in rects:
            if layer == SUPPLY_LAYER:
                supply.insert(micron_box(rect))
drawn_index = layer_index(SUPPLY_LAYER, DRAWING)
drawn = kdb.Region(top.begin_shapes_rec(drawn_index)) if drawn_index is not None else kdb.Region()
outside = drawn - supply
print(f"{SUPPLY_LAYER} drawing: {drawn.area() * dbu * dbu:.0f} um2, "
      f"{outside.area() * dbu * dbu:.3f} um2 outside the LEF supply pins")
if not outside.is_empty():
    first = next(iter(outside.each()))
    fail(f"{SUPPLY_LAYER} shapes outside the supply pins, {outside.count()} pieces, first {first}")

print(f"handoff_gds: {failures} failures")
sys.exit(1 if failures else 0)
