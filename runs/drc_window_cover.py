# Share of an ECO's new metal that the sign-off DRC's windows held, layer by layer, for the run records. The new
# metal is the ECO's GDS less the start GDS; a window holds what its own GDS has of it. Run it as
#   $PYTHON_EXE runs/drc_window_cover.py START.gds ECO.gds build/signoff/NAME/drc
import glob
import os
import re
import sys

import pya

start_gds, eco_gds, drc_dir = sys.argv[1:4]
LAYERS = {"M2": 20, "V1": 21, "V2": 25, "M3": 30, "V3": 35, "M4": 40}
layouts = []


def load(path):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    return layout


def region(layout, number):
    index = layout.find_layer(pya.LayerInfo(number, 0))
    return pya.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else pya.Region()


start = load(start_gds)
eco = load(eco_gds)
new = {name: region(eco, number) - region(start, number) for name, number in LAYERS.items()}
windows = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")), key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
if not windows:
    raise SystemExit(f"no window GDS in {drc_dir}")
held = {name: pya.Region() for name in LAYERS}
holding = []
for path in windows:
    window = load(path)
    found = False
    for name, number in LAYERS.items():
        overlap = new[name] & region(window, number)
        if not overlap.is_empty():
            held[name] += overlap
            found = True
    if found:
        holding.append(os.path.basename(path))
    layouts.pop()

print(f"{len(windows)} windows; holding new metal: {', '.join(holding) if holding else 'none'}")
for name in LAYERS:
    area = new[name].area()
    if area == 0:
        raise SystemExit(f"no new metal on {name}")
    print(f"{name}: {100.0 * (new[name] & held[name]).area() / area:.1f}% of the new metal's area in a window")
