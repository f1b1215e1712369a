#!/usr/bin/env python3

import argparse
import os

import klayout.db as db

LAYERS = {
    "nwell": (64, 20), "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via1": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
}
DEPTH = 20.0


def edge_distances(path):
    layout = db.Layout()
    layout.read(path)
    name = os.path.splitext(os.path.basename(path))[0]
    top = layout.cell(name)
    box = top.dbbox()
    bands = {
        "bottom": db.DBox(box.left, box.bottom, box.right, box.bottom + DEPTH),
        "top": db.DBox(box.left, box.top - DEPTH, box.right, box.top),
        "left": db.DBox(box.left, box.bottom, box.left + DEPTH, box.top),
        "right": db.DBox(box.right - DEPTH, box.bottom, box.right, box.top),
    }
    distances = {}
    for layer, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        for edge, band in bands.items():
            if index is None:
                continue
            area = db.Region(band.to_itype(layout.dbu))
            shapes = db.Region(top.begin_shapes_rec_touching(index, band)) & area
            if shapes.is_empty():
                continue
            found = shapes.bbox().to_dtype(layout.dbu)
            distance = {"bottom": found.bottom - box.bottom, "top": box.top - found.top,
                        "left": found.left - box.left, "right": box.right - found.right}[edge]
            distances[layer] = min(distances.get(layer, DEPTH), distance)
    return name, distances


# EDGE DISTANCES
# Nearest shape of each layer to any edge of each macro, within 20 um.
parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds"))
parser.add_argument("macros", nargs="*", default=["sky130_sram_1kbyte_1rw1r_32x256_8",
                    "sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"])
args = parser.parse_args()

results = [edge_distances(os.path.join(args.gds, macro + ".gds")) for macro in args.macros]
print("layer   " + "".join(f"{name.replace('sky130_sram_', ''):>24}" for name, _ in results))
for layer in LAYERS:
    cells = []
    for _, distances in results:
        cells.append(f"{distances[layer]:.2f} um" if layer in distances else "none within 20 um")
    print(f"{layer:8}" + "".join(f"{cell:>24}" for cell in cells))
