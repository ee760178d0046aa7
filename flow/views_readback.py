# Run as: klayout -zz -rd lef=FILE -rd gds=FILE -r flow/views_readback.py
import re
import pya

lef_file = globals()["lef"]
gds_file = globals()["gds"]
METALS = ["M%d" % level for level in range(1, 10)]
GDS_LAYER = {"M%d" % level: level * 10 for level in range(2, 10)}
GDS_LAYER["M1"] = 19

# LEF
size = None
pins = {}
uses = {}
obstructions = {}
section = None
name = None
layer = None
for line in open(lef_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section, name = "pin", words[1]
        pins[name] = []
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "USE" and section == "pin":
        uses[name] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and section in ("pin", "obs"):
        box = pya.DBox(*[float(word) for word in words[1:5]])
        if section == "pin":
            pins[name].append((layer, box))
        else:
            obstructions.setdefault(layer, pya.Region())
            obstructions[layer].insert(box.to_itype(0.001))
    elif words[0] == "END" and len(words) > 1 and words[1] == name:
        section = None

signals = {pin: shapes for pin, shapes in pins.items() if uses.get(pin, "SIGNAL") == "SIGNAL"}
supplies = {pin: shapes for pin, shapes in pins.items() if pin not in signals}
lef_layers = set(obstructions) | {layer for shapes in pins.values() for layer, _ in shapes}

# GDS
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
outline_index = layout.find_layer(235, 0)
outline = top.dbbox_per_layer(outline_index) if outline_index is not None else top.dbbox()

gds_layers = set()
for info in layout.layer_infos():
    for metal, number in GDS_LAYER.items():
        if info.layer == number and info.datatype == 0 and not top.bbox_per_layer(layout.layer(info)).empty():
            gds_layers.add(metal)

labels = {}
for metal, number in GDS_LAYER.items():
    index = layout.find_layer(number, 2)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((metal, shape.text_dpos))

# OUTLINE
print("readback: LEF size %.3f x %.3f um, GDS outline %.3f x %.3f um at (%.3f, %.3f)" % (
    size[0], size[1], outline.width(), outline.height(), outline.left, outline.bottom))

# PINS
# Each signal pin needs a label of its name on the same layer, inside its LEF rectangle.
matched = 0
missing = []
for pin, shapes in sorted(signals.items()):
    found = False
    for metal, position in labels.get(re.sub(r"\\", "", pin), []):
        if any(layer == metal and box.enlarged(0.001, 0.001).contains(position) for layer, box in shapes):
            found = True
    if found:
        matched += 1
    else:
        missing.append(pin)
print("readback: %d LEF signal pins, %d with a GDS label on the same layer inside the pin, %d GDS signal labels" % (
    len(signals), matched, len([text for text in labels if text not in supplies])))
if missing:
    print("readback: no matching label for " + " ".join(missing[:10]))
for pin, shapes in sorted(supplies.items()):
    layers = sorted({layer for layer, _ in shapes})
    print("readback: LEF supply pin %s, %s %d shapes on %s, GDS labels %d" % (
        pin, uses[pin], len(shapes), " ".join(layers), len(labels.get(pin, []))))

# LAYERS
print("readback: GDS metal layers %s" % " ".join(sorted(gds_layers)))
print("readback: LEF layers %s" % " ".join(sorted(lef_layers)))

# OBSTRUCTIONS
# Share of the outline that the LEF blocks on each metal layer, and on M8 and M9 the metal in the
# GDS that neither an obstruction nor a pin of the LEF covers.
area = size[0] * size[1]
for metal in METALS:
    share = 100.0 * obstructions.get(metal, pya.Region()).merged().area() * 1e-6 / area
    if metal not in ("M8", "M9"):
        print("readback: %s LEF obstruction covers %.1f%% of the outline" % (metal, share))
        continue
    shown = obstructions.get(metal, pya.Region()).dup()
    for shapes in pins.values():
        for layer, box in shapes:
            if layer == metal:
                shown.insert(box.to_itype(0.001))
    drawn = pya.Region(top.begin_shapes_rec(layout.layer(GDS_LAYER[metal], 0)))
    drawn = drawn.transformed(pya.ICplxTrans(dbu / 0.001))
    hidden = (drawn - shown).area() * 1e-6
    print("readback: %s LEF obstruction covers %.1f%% of the outline, GDS metal %.1f um2, of it outside the LEF's obstructions and pins %.3f um2" % (
        metal, share, drawn.area() * 1e-6, hidden))
