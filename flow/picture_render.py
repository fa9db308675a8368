# Draws two pictures of the final layout from the table that flow/picture_dump.tcl writes from the final DEF
# (IMAGE_DUMP): the placement coloured by unit (IMAGE_UNITS) and the clock tree (IMAGE_CLOCK), both with the eight
# SRAM macros outlined and named and the pin groups labelled on the die edges. Run it as klayout -zz -r.
#
# A register takes its unit from its RTL instance path. A combinational or repair cell takes the unit of the nearest
# register whose data or scan input it reaches forward through combinational cells, ties going to the unit with most
# such registers at that distance. A cell that reaches no register takes the unit of the nearest cell that drives it
# and has a unit. Clock tree cells, taps and end caps and the scan lockup latches get colours of their own, and fill
# cells are not drawn.
import collections
import os
import re
import textwrap

import pya

# UNITS
# First match wins, so the parts of a unit come before the unit itself.
COLUMN = r"u_network\.u_mac_array\.u_column_{}\."
SLICE = r"(weight|activation|accumulator)_q\["
UNITS = [
    ("column0", "MAC column 0 slice registers", 0xc4161c, COLUMN.format(0) + SLICE),
    ("tree0", "MAC column 0 products, adder tree", 0xf59a9a, COLUMN.format(0)),
    ("column1", "MAC column 1 slice registers", 0xe8740c, COLUMN.format(1) + SLICE),
    ("tree1", "MAC column 1 products, adder tree", 0xf9c88f, COLUMN.format(1)),
    ("column2", "MAC column 2 slice registers", 0x1f8a2e, COLUMN.format(2) + SLICE),
    ("tree2", "MAC column 2 products, adder tree", 0x9fdb97, COLUMN.format(2)),
    ("column3", "MAC column 3 slice registers", 0x1c5fa8, COLUMN.format(3) + SLICE),
    ("tree3", "MAC column 3 products, adder tree", 0x98c3ec, COLUMN.format(3)),
    ("requant", "requantizer lanes", 0x7b3fb0, r"u_network\.u_requant\."),
    ("sequencer", "sequencer, feature mux, MAC control", 0x8a5a2b,
     r"u_network\.(u_sequencer|u_feature_mux|u_mac_array)\."),
    ("writeback", "write-back", 0xe04fa8, r"u_network\.u_writeback\."),
    ("params", "parameter table", 0xb5b51c, r"u_network\.u_param_table\."),
    ("guide", "guide intake", 0x12b5c4, r"u_guide\."),
    ("layer", "blender layer slices", 0x2b2d80, r"u_blender\.(layer_q|hold_sample|sample2|sample3)\["),
    ("fifo", "output FIFO", 0xf0c020, r"u_blender\.u_fifo\."),
    ("blend", "interpolation and blend lanes", 0x2a9d8f, r"u_blender\.(u_interp|g_lane|weight\d)"),
    ("fetch", "map fetch, blender control", 0xcaa0dc, r"u_blender\."),
    ("ring", "ring", 0x56701f, r"u_ring\."),
    ("cfifo", "crossing FIFO", 0x8c2d2a, r"u_cfifo\."),
    ("config", "config", 0xc89f70, r"u_config\."),
    ("reset", "reset synchronizers", 0xff2a00, r"u_\w*rst\w*_sync\."),
]
UNIT_ORDER = {key: index for index, (key, _, _, _) in enumerate(UNITS)}
UNIT_PATTERNS = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]

# Names written over the larger units. The column slices are left bare, since their stripes show the bit order.
UNIT_TAGS = {"tree0": "tree 0", "tree1": "tree 1", "tree2": "tree 2", "tree3": "tree 3", "requant": "requant",
             "sequencer": "sequencer", "writeback": "write-back", "params": "param table", "guide": "guide",
             "layer": "layer slices", "fifo": "out FIFO", "blend": "interp, blend", "fetch": "fetch, control",
             "ring": "ring", "cfifo": "cfifo", "config": "config"}

OTHER_STYLES = [
    ("clock", "clock tree buffers and gates", 0x000000),
    ("lockup", "scan lockup latches", 0xff00ff),
    ("scan_enable", "scan enable buffer tree", 0x808080),
    ("unassigned", "tie cells, no register in reach", 0xb8b8b8),
    ("tap", "taps and end caps", 0xdadada),
]

SPARE_STYLE = ("spare", "spare-cell islands, drawn enlarged", 0x00e000)

CLOCK_STYLES = [
    ("trunk", "clk trunk buffers (clk_trunk_*) and the trunk nets", 0xe00000),
    ("icg", "clock gates (ICG) and their output nets", 0xff00ff),
    ("gated", "tree buffers (clkbuf_*) below a clock gate, and their nets", 0x9a2fb0),
    ("gated_leaf", "nets from those leaf buffers to the registers", 0xe4a8ee),
    ("treebuf", "ungated tree buffers (clkbuf_*) and their nets", 0x1060e0),
    ("leaf", "nets from ungated leaf buffers to the registers", 0x9cc0f4),
    ("macrobuf", "macro clock buffers (clkbuf_macro*) and their nets", 0xff8c00),
    ("ring", "ring_clk tree buffers and nets", 0x12a030),
    ("lockup", "scan lockup latches", 0x00a0a0),
]

# INPUT
dump_file = os.environ["IMAGE_DUMP"]
units_file = os.environ["IMAGE_UNITS"]
clock_file = os.environ["IMAGE_CLOCK"]
image_width = int(os.environ.get("IMAGE_WIDTH", "1600"))
layout_name = os.environ.get("IMAGE_LAYOUT", "final layout")

die = None
insts = {}
ports = []
nets = []
wires = collections.defaultdict(list)
with open(dump_file) as dump:
    for line in dump:
        fields = line.rstrip("\n").split("\t")
        record = fields[0]
        if record == "inst":
            name = fields[1].replace("\\", "")
            insts[name] = {"master": fields[2], "block": fields[3] == "block",
                           "box": tuple(float(value) for value in fields[4:8])}
        elif record == "port":
            ports.append((fields[1].replace("\\", ""), fields[2], tuple(float(value) for value in fields[4:8])))
        elif record == "net":
            terms = []
            for term in fields[3:]:
                owner, rest = term.rsplit("/", 1)
                pin, direction, kind = rest.split(":")
                terms.append((owner.replace("\\", ""), pin, direction, kind))
            nets.append((fields[1].replace("\\", ""), fields[2], terms))
        elif record == "wire":
            wires[fields[1].replace("\\", "")].append((fields[2], tuple(float(value) for value in fields[3:7])))
        elif record == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif record != "core":
            raise RuntimeError(f"{dump_file}: unknown record {record}")
if die is None or not insts or not nets:
    raise RuntimeError(f"{dump_file}: no die, instances or nets")

# CONNECTIVITY
# Driver and loads of each net, ports as ("PORT", name).
net_driver = {}
net_loads = collections.defaultdict(list)
inst_inputs = collections.defaultdict(list)
inst_outputs = collections.defaultdict(list)
for name, _, terms in nets:
    for owner, pin, direction, kind in terms:
        if kind == "PORT":
            if direction == "INPUT":
                net_driver[name] = ("PORT", pin)
            else:
                net_loads[name].append(("PORT", pin))
        elif direction == "OUTPUT":
            net_driver[name] = (owner, pin)
            inst_outputs[owner].append(name)
        else:
            net_loads[name].append((owner, pin))
            inst_inputs[owner].append((pin, name, kind))

# CELL KINDS
def is_register(name):
    clocked = any(kind == "CLOCK" for _, _, kind in inst_inputs[name])
    return clocked and not insts[name]["master"].startswith(("ICG", "DLL"))


kind_of = {}
for name, inst in insts.items():
    master = inst["master"]
    if inst["block"]:
        kind_of[name] = "macro"
    elif master.startswith("TAPCELL"):
        kind_of[name] = "tap"
    elif name.startswith("spare_"):
        kind_of[name] = "spare"
    elif master.startswith("ICG"):
        kind_of[name] = "icg"
    elif master.startswith("DLL"):
        kind_of[name] = "lockup"
    elif is_register(name):
        kind_of[name] = "register"
    else:
        kind_of[name] = "logic"

# CLOCK TREES
# Buffers, inverters and clock gates reached from each clock port, the sinks' clock pins ending the walk.
clock_domain = {}
clock_net_domain = {}
gated = set()
for root in ("clk", "ring_clk"):
    pending = [(net, False) for net, driver in net_driver.items() if driver == ("PORT", root)]
    while pending:
        net, below_gate = pending.pop()
        if net in clock_net_domain:
            continue
        clock_net_domain[net] = root
        for owner, pin in net_loads[net]:
            if owner == "PORT":
                continue
            kind = kind_of[owner]
            if kind == "icg" and pin == "CLK" or kind == "logic" and insts[owner]["master"].startswith(("BUF", "INV")):
                clock_domain[owner] = root
                if below_gate or kind == "icg":
                    gated.add(owner)
                pending.extend((output, below_gate or kind == "icg") for output in inst_outputs[owner])
for name, root in clock_domain.items():
    if kind_of[name] == "logic":
        kind_of[name] = "clockbuf"

# REGISTER UNITS
unit_of = {}
for name, kind in kind_of.items():
    if kind != "register":
        continue
    for key, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            unit_of[name] = key
            break
    else:
        raise RuntimeError(f"register {name} matches no unit")

# COMBINATIONAL UNITS, BACKWARD
# Level by level from the registers' data and scan inputs, so that each cell is reached at its least distance.
def vote(votes, cell, unit):
    if kind_of.get(cell) == "logic" and cell not in unit_of:
        votes[cell][unit] += 1

def settle(votes):
    settled = []
    for cell, counts in votes.items():
        unit_of[cell] = max(counts, key=lambda unit: (counts[unit], -UNIT_ORDER[unit]))
        settled.append(cell)
    return settled

votes = collections.defaultdict(collections.Counter)
for name, unit in list(unit_of.items()):
    for pin, net, kind in inst_inputs[name]:
        if kind == "SIGNAL" and pin != "SE" and net in net_driver:
            vote(votes, net_driver[net][0], unit)
frontier = settle(votes)
backward = len(frontier)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for cell in frontier:
        for _, net, _ in inst_inputs[cell]:
            if net in net_driver:
                vote(votes, net_driver[net][0], unit_of[cell])
    frontier = settle(votes)
    backward += len(frontier)

# COMBINATIONAL UNITS, FORWARD
frontier = list(unit_of)
forward = 0
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for cell in frontier:
        for net in inst_outputs[cell]:
            for owner, _ in net_loads[net]:
                vote(votes, owner, unit_of[cell])
    frontier = settle(votes)
    forward += len(frontier)

# The scan enable tree reaches only scan enable pins, so what is left of the port's fanout is that tree.
pending = [net for net, driver in net_driver.items() if driver == ("PORT", "scan_en")]
scan_enable = set()
while pending:
    for owner, _ in net_loads[pending.pop()]:
        if kind_of.get(owner) == "logic" and owner not in unit_of and owner not in scan_enable:
            scan_enable.add(owner)
            pending.extend(inst_outputs[owner])
unassigned = [name for name, kind in kind_of.items()
              if kind == "logic" and name not in unit_of and name not in scan_enable]
print(f"cells: {dict(collections.Counter(kind_of.values()))}")
print(f"combinational cells with a unit: {backward} by their loads, {forward} by their drivers, "
      f"{len(scan_enable)} in the scan enable tree, {len(unassigned)} without")
unit_counts = collections.Counter(unit_of.values())
print("cells by unit: " + ", ".join(f"{key} {unit_counts[key]}" for key, _, _, _ in UNITS))

# CANVAS
# Margins in um around the die for the pin labels, and below it for the legend.
die_x0, die_y0, die_x1, die_y1 = die
margin_west = 35.0
margin_east = 27.0
scale = (die_x1 - die_x0 + margin_west + margin_east) / image_width   # um a pixel
# The view's second font size draws about 11 px a character and 21 px a line.
font_size = 2
char_um = 11.0 * scale
line_um = 21.0 * scale


class Picture:
    """A layout of boxes, edges and texts on numbered layers, each drawn in one colour."""

    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.origins = []
        self.tag_layers = None

    def layer(self, colour, fill=True, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, colour, fill, width))
        return self.layout.layer(number, 0)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

    def line(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(pya.DEdge(x0, y0, x1, y1))

    def text(self, layer, string, x, y, align="left"):
        """A line of text centred on y. The view marks each text's origin with a dot, which save() covers, so texts
        are anchored at an end and lie on white."""
        if align == "centre":
            x -= len(string) * char_um / 2
        text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
        text.halign = 2 if align == "right" else 0
        text.valign = 1
        self.top.shapes(layer).insert(text)
        self.origins.append((x, y))

    def tag(self, string, x, y):
        """A name in a framed white box centred on x and y. Returns the box."""
        if self.tag_layers is None:
            self.tag_layers = (self.layer(0xffffff), self.layer(0x000000, fill=False, width=1), self.layer(0x000000))
        back, frame, text = self.tag_layers
        width = len(string) * char_um + 1.2
        box = (x - width / 2, y - 0.55 * line_um, x + width / 2, y + 0.55 * line_um)
        self.box(back, *box)
        self.box(frame, *box)
        self.text(text, string, box[0] + 0.5, y)
        return box

    def save(self, path, top_um, bottom_um):
        cover = self.layer(0xffffff)
        for x, y in self.origins:
            self.box(cover, x - 1.5 * scale, y - 1.5 * scale, x + 1.5 * scale, y + 1.5 * scale)
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(font_size))
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour, fill, width in self.styles:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = pya.DBox(die_x0 - margin_west, bottom_um, die_x1 + margin_east, top_um)
        height = round(box.height() / scale)
        view.save_image_with_options(path, image_width, height, 0, 1, 0, box, False)


def bus(names):
    """Port names folded into buses, such as scan_in[7:0]."""
    bits = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[name] = []
    return [f"{base}[{max(index)}:{min(index)}]" if index else base for base, index in sorted(bits.items())]


# PIN GROUPS
# Ports by side and by family (the name up to its first underscore), split where pins are more than 5 um apart.
# Clocks and resets are groups of their own.
def side_of(box):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else None

families = collections.defaultdict(list)
for name, direction, box in ports:
    side = side_of(box)
    if side is None:
        continue
    base = re.sub(r"\[\d+\]$", "", name)
    family = base if base in ("clk", "ring_clk", "rst_n", "ring_rst_n") else base.split("_")[0]
    position = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
    families[(side, family)].append((position, name))

pin_groups = []
for (side, family), pins in families.items():
    pins.sort()
    cluster = [pins[0]]
    for pin in pins[1:] + [None]:
        if pin is not None and pin[0] - cluster[-1][0] <= 5.0:
            cluster.append(pin)
            continue
        names = [name for _, name in cluster]
        folded = bus(names)
        label = ", ".join(folded) if len(folded) <= 2 else f"{family}_* ({len(names)} pins)"
        low, high = cluster[0][0], cluster[-1][0]
        axis = "y" if side in ("west", "east") else "x"
        span = f"{axis} {low:.1f}-{high:.1f} um" if high - low > 0.05 else f"{axis} {low:.1f} um"
        pin_groups.append({"side": side, "family": family, "low": low, "high": high, "label": label, "span": span,
                           "positions": [position for position, _ in cluster]})
        cluster = [pin] if pin is not None else []


def macro_label_box(name, box):
    """The box of a macro's label, its wrapper's name, at its centre."""
    x0, y0, x1, y1 = box
    width = len(name.split(".")[0]) * char_um + 0.6
    return ((x0 + x1 - width) / 2, (y0 + y1 - line_um) / 2, (x0 + x1 + width) / 2, (y0 + y1 + line_um) / 2)


def draw_frame(picture, groups, colour_of_group):
    """Die outline, the macros outlined and named, and the pin groups with their labels. Returns the lowest y used."""
    outline = picture.layer(0x404040, fill=False, width=1)
    picture.box(outline, die_x0, die_y0, die_x1, die_y1)
    macro_fill = picture.layer(0xffffff)
    macro_frame = picture.layer(0x202020, fill=False, width=2)
    label_back = picture.layer(0xffffff)
    label = picture.layer(0x000000)
    for name, inst in insts.items():
        if inst["block"]:
            x0, y0, x1, y1 = inst["box"]
            picture.box(macro_fill, x0, y0, x1, y1)
            picture.box(macro_frame, x0, y0, x1, y1)
            picture.box(label_back, *macro_label_box(name, inst["box"]))
            picture.text(label, name.split(".")[0], (x0 + x1) / 2, (y0 + y1) / 2, align="centre")

    # Pins as ticks outside the edge and a bar over each group's span. West and east labels stand beside their
    # bars. South groups less than 3 um apart share one block of labels below the die, two lines a group.
    tick = 0.9
    bar = 1.6
    blocks = []
    for group in sorted(groups, key=lambda group: group["low"]):
        layer = picture.layer(colour_of_group(group), fill=True, width=2)
        side, low, high = group["side"], group["low"], group["high"]
        if side in ("west", "east"):
            edge = die_x0 if side == "west" else die_x1
            outward = -1 if side == "west" else 1
            for position in group["positions"]:
                picture.line(layer, edge, position, edge + outward * tick, position)
            picture.line(layer, edge + outward * bar, low - 0.1, edge + outward * bar, high + 0.1)
            centre = (low + high) / 2
            for row, string in enumerate([group["label"], group["span"]]):
                picture.text(layer, string, edge + outward * (bar + 0.8), centre + (0.5 - row) * line_um,
                             align="right" if side == "west" else "left")
        elif side == "south":
            for position in group["positions"]:
                picture.line(layer, position, die_y0, position, die_y0 - tick)
            picture.line(layer, low - 0.1, die_y0 - bar, high + 0.1, die_y0 - bar)
            if blocks and low - blocks[-1]["high"] <= 3.0:
                blocks[-1]["high"] = max(blocks[-1]["high"], high)
            else:
                blocks.append({"low": low, "high": high, "lines": []})
            blocks[-1]["lines"] += [(layer, group["label"]), (layer, "  " + group["span"])]

    lowest = die_y0
    right = die_x0 - margin_west
    top = die_y0 - bar - 1.5
    for block in blocks:
        width = max(len(string) for _, string in block["lines"]) * char_um
        centre = (block["low"] + block["high"]) / 2
        left = min(max(block["low"] - 0.5, right + 2.0), die_x1 + margin_east - width - 0.5)
        right = left + width
        picture.line(block["lines"][0][0], centre, die_y0 - bar, min(max(centre, left), right), top)
        for index, (layer, string) in enumerate(block["lines"]):
            picture.text(layer, string, left, top - (index + 0.5) * line_um)
        lowest = min(lowest, top - len(block["lines"]) * line_um)
    return lowest - 1.0


def draw_legend(picture, entries, top, columns, caption):
    """Swatches and labels in columns from top down, then the caption wrapped to the width. Returns the lowest y
    used."""
    column_width = (die_x1 - die_x0 + margin_west + margin_east - 2.0) / columns
    rows = (len(entries) + columns - 1) // columns
    swatch = 13.0 * scale
    swatches = [picture.layer(colour) for _, _, colour in entries]
    frame = picture.layer(0x000000, fill=False, width=1)
    text = picture.layer(0x000000)
    for index, (_, string, _) in enumerate(entries):
        column, row = divmod(index, rows)
        x = die_x0 - margin_west + 1.0 + column * column_width
        y = top - (row + 0.5) * line_um * 1.15
        picture.box(swatches[index], x, y - swatch / 2, x + swatch, y + swatch / 2)
        picture.box(frame, x, y - swatch / 2, x + swatch, y + swatch / 2)
        picture.text(text, string, x + swatch + 0.8, y)
    y = top - rows * line_um * 1.15 - 0.6 * line_um
    text = picture.layer(0x303030)
    for string in textwrap.wrap(caption, int((die_x1 - die_x0 + margin_west + margin_east) / char_um) - 4):
        picture.text(text, string, die_x0 - margin_west + 1.0, y - 0.5 * line_um)
        y -= line_um
    return y - 0.5


def title(picture, string):
    picture.text(picture.layer(0x000000), string, die_x0 - margin_west + 1.0, die_y1 + 1.2 * line_um)
    return die_y1 + 2.2 * line_um


# PLACEMENT BY UNIT
picture = Picture()
unit_colour = {key: colour for key, _, colour, _ in UNITS}
other_colour = {key: colour for key, _, colour in OTHER_STYLES}
unit_layers = {key: picture.layer(colour) for key, colour in list(unit_colour.items()) + list(other_colour.items())}
for name, kind in kind_of.items():
    if kind == "macro":
        continue
    if kind in ("clockbuf", "icg"):
        key = "clock"
    elif kind in ("tap", "lockup"):
        key = kind
    elif kind == "spare":
        continue
    else:
        key = unit_of.get(name, "scan_enable" if name in scan_enable else "unassigned")
    picture.box(unit_layers[key], *insts[name]["box"])

# Spare islands are drawn last, each as a filled box around its cells with a margin, so that they show at the
# picture's scale.
spare_islands = collections.defaultdict(list)
for name, kind in kind_of.items():
    if kind == "spare":
        spare_islands[name.split("_")[1]].append(insts[name]["box"])
if spare_islands:
    spare_layer = picture.layer(SPARE_STYLE[2])
    for boxes in spare_islands.values():
        picture.box(spare_layer, min(b[0] for b in boxes) - 0.6, min(b[1] for b in boxes) - 0.6,
                    max(b[2] for b in boxes) + 0.6, max(b[3] for b in boxes) + 0.6)

# Each tag stands on the 4 um bin whose neighbourhood holds most of its unit's cells, clear of the macros and of
# other tags, and a unit whose cells form a second group far away gets a second tag.
bin_size = 4.0
counts = collections.defaultdict(collections.Counter)
for name, unit in unit_of.items():
    x0, y0, x1, y1 = insts[name]["box"]
    counts[unit][(int((x0 + x1) / 2 / bin_size), int((y0 + y1) / 2 / bin_size))] += 1
blocked = []
for name, inst in insts.items():
    if inst["block"]:
        blocked += [inst["box"], macro_label_box(name, inst["box"])]
for unit in sorted(UNIT_TAGS, key=lambda unit: -sum(counts[unit].values())):
    cells = counts[unit]
    scores = collections.Counter()
    for (bx, by), count in cells.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                scores[(bx + dx, by + dy)] += count
    best = None
    placed = []
    for (bx, by), score in scores.most_common():
        if best is not None and (score < 0.5 * best or len(placed) == 2):
            break
        x, y = (bx + 0.5) * bin_size, (by + 0.5) * bin_size
        if any(abs(x - px) < 45.0 and abs(y - py) < 45.0 for px, py in placed):
            continue
        width = len(UNIT_TAGS[unit]) * char_um + 1.2
        for shift in sorted((0.5 * step for step in range(-6, 7)), key=abs):
            box = (x + shift - width / 2, y - 0.55 * line_um, x + shift + width / 2, y + 0.55 * line_um)
            inside = box[0] >= die_x0 and box[2] <= die_x1 and box[1] >= die_y0 and box[3] <= die_y1
            if inside and not any(box[0] < other[2] + 0.2 and box[2] > other[0] - 0.2 and box[1] < other[3] + 0.2
                                  and box[3] > other[1] - 0.2 for other in blocked):
                break
        else:
            continue
        blocked.append(picture.tag(UNIT_TAGS[unit], (box[0] + box[2]) / 2, y))
        placed.append((x, y))
        best = score if best is None else best

top = title(picture, f"Placement by unit, {layout_name}, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um")
bottom = draw_frame(picture, pin_groups, lambda group: 0x000000 if group["family"] in ("clk", "ring_clk") else 0x404040)
entries = [(key, label, colour) for key, label, colour, _ in UNITS] + OTHER_STYLES
if spare_islands:
    entries.append(SPARE_STYLE)
caption = ("Registers take their unit from their RTL instance path. A combinational or repair cell takes the unit of "
           "the nearest register whose data or scan input it reaches forward through combinational cells (ties go to "
           "the unit with most such registers at that distance), and a cell that reaches none takes the unit of the "
           "nearest driving cell that has one. Fill cells are not drawn. SRAM macros are named by their wrappers.")
bottom = draw_legend(picture, entries, bottom, 3, caption)
picture.save(units_file, top, bottom)
print(f"wrote {units_file}")

# CLOCK TREE
def clock_style(name):
    kind = kind_of[name]
    if kind == "icg":
        return "icg"
    if kind == "lockup":
        return "lockup"
    if kind != "clockbuf":
        return None
    if clock_domain[name] == "ring_clk":
        return "ring"
    if name.startswith("clk_trunk_"):
        return "trunk"
    if name.startswith("clkbuf_macro"):
        return "macrobuf"
    return "gated" if name in gated else "treebuf"


def net_style(net):
    owner, _ = net_driver.get(net, (None, None))
    if owner == "PORT":
        return "ring" if clock_net_domain.get(net) == "ring_clk" else "trunk"
    style = clock_style(owner) if owner in insts else None
    if style in ("treebuf", "gated") and owner.startswith("clkbuf_leaf_"):
        return "leaf" if style == "treebuf" else "gated_leaf"
    return style


picture = Picture()
dim = picture.layer(0xe4e4e4)
dim_registers = picture.layer(0xcacaca)
for name, kind in kind_of.items():
    if kind == "macro":
        continue
    picture.box(dim_registers if kind == "register" else dim, *insts[name]["box"])

# Routed clock wires, leaf nets first so that the upper levels lie on top.
clock_colour = {key: colour for key, _, colour in CLOCK_STYLES}
wire_width = {"trunk": 3, "leaf": 1, "gated_leaf": 1}
wire_layers = {key: picture.layer(colour, width=wire_width.get(key, 2)) for key, colour in clock_colour.items()}
missing = [net for net in clock_net_domain if net not in wires]
if missing:
    raise RuntimeError(f"clock nets without routed wires: {' '.join(sorted(missing)[:10])}")
order = ["leaf", "gated_leaf", "treebuf", "gated", "macrobuf", "ring", "icg", "trunk"]
drawn = collections.Counter()
for style in order:
    for net in clock_net_domain:
        if net_style(net) != style:
            continue
        for _, box in wires[net]:
            picture.box(wire_layers[style], *box)
        drawn[style] += 1

# Clock cells as squares, so that they stand out from the rows.
marker = {"trunk": 1.8, "icg": 1.8, "macrobuf": 1.3, "treebuf": 0.8, "gated": 0.8, "ring": 1.0, "lockup": 1.3}
cell_layers = {key: picture.layer(colour) for key, colour in clock_colour.items()}
cell_frame = picture.layer(0x000000, fill=False, width=1)
cells = collections.Counter()
for name in insts:
    style = clock_style(name)
    if style is None:
        continue
    x0, y0, x1, y1 = insts[name]["box"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    size = marker[style] / 2
    picture.box(cell_layers[style], x - size, y - size, x + size, y + size)
    if style in ("trunk", "icg", "macrobuf", "lockup"):
        picture.box(cell_frame, x - size, y - size, x + size, y + size)
    cells[style] += 1
print(f"clock cells: {dict(cells)}, clock nets drawn: {dict(drawn)}")

# The clock gates stand together at the trunk's end, so their group is named beside it.
gates = [insts[name]["box"] for name, kind in kind_of.items() if kind == "icg"]
if gates:
    picture.tag(f"{len(gates)} clock gates", max(box[2] for box in gates) + 9.0, max(box[3] for box in gates) + 2.5)

top = title(picture, f"Clock tree, {layout_name}, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um: "
                     "routed clock wires and clock cells")
clock_groups = [group for group in pin_groups
                if group["family"] in ("clk", "ring_clk", "scan", "ring", "rst_n", "ring_rst_n")]
bottom = draw_frame(picture, clock_groups,
                    lambda group: clock_colour["trunk"] if group["family"] == "clk"
                    else clock_colour["ring"] if group["family"] == "ring_clk" else 0x404040)
entries = [(key, f"{label} ({cells[key]} cells)" if cells[key] else label, colour)
           for key, label, colour in CLOCK_STYLES]
entries += [("registers", "registers, dimmed", 0xcacaca), ("cells", "other cells, dimmed", 0xe4e4e4)]

# The clk port, boxed so that it can be found at the corner.
port_frame = picture.layer(clock_colour["trunk"], fill=False, width=2)
for name, _, (x0, y0, x1, y1) in ports:
    if name == "clk":
        picture.box(port_frame, (x0 + x1) / 2 - 1.2, y0 - 1.2, (x0 + x1) / 2 + 1.2, y1 + 1.2)
caption = ("Wires are the routed segments of every clock net, coloured by the cell that drives the net. Clock cells "
           "are drawn as squares at their placed centres. clk enters at the southwest corner.")
bottom = draw_legend(picture, entries, bottom, 2, caption)
picture.save(clock_file, top, bottom)
print(f"wrote {clock_file}")
