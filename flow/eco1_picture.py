# Draws the ECO's cells from the table that flow/picture_dump.tcl writes from the ECO's DEF (IMAGE_DUMP): a close
# view of the new cells beside the output FIFO's registers with the wires of the ECO's nets (IMAGE_CELLS), and the
# whole die with the route of the flag to its port (IMAGE_ROUTE). Run it as klayout -zz -r.
import os

import pya

dump_file = os.environ["IMAGE_DUMP"]
cells_file = os.environ["IMAGE_CELLS"]
route_file = os.environ["IMAGE_ROUTE"]

ECO_REGISTER = "u_blender.u_fifo.start_q"
FLAG_NET = "eco1_flag"
FLAG_PORT = "out_tdata[30]"
LAYER_COLOURS = {"M1": 0x808080, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd, "M6": 0xff7f0e,
                 "M7": 0x17becf}

# INPUT
die = None
insts = {}
ports = {}
wires = []
with open(dump_file) as dump:
    for line in dump:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "inst":
            insts[fields[1].replace("\\", "")] = (fields[2], fields[3] == "block",
                                                  tuple(float(value) for value in fields[4:8]))
        elif fields[0] == "port":
            ports.setdefault(fields[1].replace("\\", ""), tuple(float(value) for value in fields[4:8]))
        elif fields[0] == "wire":
            wires.append((fields[1].replace("\\", ""), fields[2], tuple(float(value) for value in fields[3:7])))

eco_cells = {name: inst for name, inst in insts.items() if name.startswith("eco1_") or name == ECO_REGISTER}
eco_wires = [wire for wire in wires if wire[0].startswith("eco1_")]
if die is None or not eco_cells or not eco_wires or FLAG_PORT not in ports:
    raise RuntimeError(f"{dump_file}: no die, ECO cells, ECO wires or {FLAG_PORT}")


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


# CLOSE VIEW
x0 = min(inst[2][0] for inst in eco_cells.values())
y0 = min(inst[2][1] for inst in eco_cells.values())
x1 = max(inst[2][2] for inst in eco_cells.values())
y1 = max(inst[2][3] for inst in eco_cells.values())
window = (x0 - 4.0, y0 - 2.5, x1 + 4.0, y1 + 2.5)
picture = Picture()
old_fill = picture.layer(0xe8e8e8)
old_frame = picture.layer(0x909090, fill=False)
fifo_fill = picture.layer(0xf0c020)
eco_fill = picture.layer(0xe0301e)
frame = picture.layer(0x000000, fill=False)
wire_layers = {name: picture.layer(colour, fill=False, width=2) for name, colour in LAYER_COLOURS.items()}
label = picture.layer(0x000000)
for name, (master, block, box) in insts.items():
    if not inside(box, window) or master.startswith("TAPCELL"):
        continue
    if name in eco_cells:
        picture.box(eco_fill, clipped(box, window))
    elif name.startswith("u_blender.u_fifo."):
        picture.box(fifo_fill, clipped(box, window))
    else:
        picture.box(old_fill, clipped(box, window))
    picture.box(old_frame if name not in eco_cells else frame, clipped(box, window))
for net, layer, box in eco_wires:
    if layer in wire_layers and inside(box, window):
        picture.box(wire_layers[layer], clipped(box, window))
for name, (master, block, box) in eco_cells.items():
    short = "start_q" if name == ECO_REGISTER else name[len("eco1_"):-len("_gate")]
    picture.text(label, short, box[0] + 0.02, (box[1] + box[3]) / 2, 0.09)
picture.box(frame, window)
picture.save(cells_file, window, 1400)

# ROUTE OF THE FLAG
picture = Picture()
outline = picture.layer(0x000000, fill=False, width=2)
macro_fill = picture.layer(0xd0d0d0)
eco_fill = picture.layer(0xe0301e)
route = picture.layer(0xe0301e, fill=False, width=3)
port_fill = picture.layer(0x1f77b4)
label = picture.layer(0x000000)
picture.box(outline, die)
for name, (master, block, box) in insts.items():
    if block:
        picture.box(macro_fill, box)
        picture.box(outline, box)
for name, (master, block, box) in eco_cells.items():
    picture.box(eco_fill, (box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6))
for net, layer, box in eco_wires:
    if net == FLAG_NET:
        picture.box(route, box)
port = ports[FLAG_PORT]
picture.box(port_fill, (port[0] - 1.5, port[1] - 1.5, port[2] + 1.5, port[3] + 1.5))
picture.text(label, "ECO cells", x1 + 2.0, y1 + 3.0, 2.5)
picture.text(label, FLAG_PORT, port[0] - 22.0, port[1] - 6.0, 2.5)
picture.save(route_file, (die[0] - 2.0, die[1] - 2.0, die[2] + 2.0, die[3] + 2.0), 900)
