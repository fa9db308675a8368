# Draws ECO 2 from the tables that flow/picture_dump.tcl writes from the compact derivative's DEF (IMAGE_BEFORE) and
# from the ECO's (IMAGE_DUMP): the compact's cells between the spare island and the port bit's driver, the used
# spares, and the wire pieces that the ECO's layout has and the compact's has not. Run it as klayout -zz -r.
import os

import pya

before_file = os.environ["IMAGE_BEFORE"]
dump_file = os.environ["IMAGE_DUMP"]
changes_file = os.environ["IMAGE_CHANGES"]
picture_file = os.environ["IMAGE_ECO"]

LAYER_COLOURS = {"M1": 0x808080, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728}


def read(path):
    insts = {}
    wires = set()
    with open(path) as dump:
        for line in dump:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                insts[fields[1].replace("\\", "")] = (fields[2], tuple(float(value) for value in fields[4:8]))
            elif fields[0] == "wire":
                wires.add((fields[1].replace("\\", ""), fields[2], tuple(float(value) for value in fields[3:7])))
    return insts, wires


_, old_wires = read(before_file)
insts, wires = read(dump_file)
changed = set()
with open(changes_file) as changes:
    for line in changes:
        if line.startswith("#") or line.startswith("cell,"):
            continue
        changed.add(line.split(",")[0])
new_wires = [wire for wire in wires if wire not in old_wires]
if not changed or not new_wires or any(name not in insts for name in changed):
    raise RuntimeError(f"{dump_file}: no changed cells, no new wires, or a changed cell missing")


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, fill=True, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, colour, fill, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(pya.DBox(*box))

    def text(self, layer, string, x, y, size):
        text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
        text.size = size
        self.top.shapes(layer).insert(text)

    def save(self, path, window, width):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("default-text-size", "0")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour, fill, line_width in self.styles:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = pya.DBox(*window)
        view.save_image_with_options(path, width, round(width * box.height() / box.width()), 0, 1, 0, box, False)


def clipped(box, window):
    x0, y0, x1, y1 = box
    return max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3])


def inside(box, window):
    return box[2] > window[0] and box[0] < window[2] and box[3] > window[1] and box[1] < window[3]


# WINDOW
# The used cells, the port bit's driver and every new wire piece, with a margin.
boxes = [insts[name][1] for name in changed] + [wire[2] for wire in new_wires]
window = (min(box[0] for box in boxes) - 2.0, min(box[1] for box in boxes) - 2.0,
          max(box[2] for box in boxes) + 2.0, max(box[3] for box in boxes) + 2.0)

picture = Picture()
old_fill = picture.layer(0xe8e8e8)
old_frame = picture.layer(0xb0b0b0, fill=False)
spare_fill = picture.layer(0xf4b8b0)
used_fill = picture.layer(0xe0301e)
frame = picture.layer(0x000000, fill=False)
wire_layers = {name: picture.layer(colour, fill=False, width=3) for name, colour in LAYER_COLOURS.items()}
label = picture.layer(0x000000)
for name, (master, box) in insts.items():
    if not inside(box, window) or master.startswith(("TAPCELL", "FILLER")):
        continue
    if name in changed:
        picture.box(used_fill, clipped(box, window))
        picture.box(frame, clipped(box, window))
    elif name.startswith("spare_"):
        picture.box(spare_fill, clipped(box, window))
        picture.box(old_frame, clipped(box, window))
    else:
        picture.box(old_fill, clipped(box, window))
        picture.box(old_frame, clipped(box, window))
for net, layer, box in new_wires:
    if layer in wire_layers and inside(box, window):
        picture.box(wire_layers[layer], clipped(box, window))
for name in sorted(changed):
    box = insts[name][1]
    picture.text(label, name.replace("spare_", ""), box[0] + 0.02, box[3] + 0.05, 0.12)
picture.box(frame, window)
picture.save(picture_file, window, 1600)
print(f"ECO picture: {len(changed)} changed cells, {len(new_wires)} new wire pieces")
