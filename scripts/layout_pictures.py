import argparse
import os
import subprocess
import sys

import pya

SHORT_NAMES = {
    "u_vit/u_surv/u_macro": "SURV",
    "u_ldpc/u_app0/u_macro": "APP0",
    "u_ldpc/u_app1/u_macro": "APP1",
    "u_ldpc/u_app2/u_macro": "APP2",
    "u_ldpc/u_app3/u_macro": "APP3",
    "u_ldpc/u_chk0/u_macro": "CHK0",
    "u_ldpc/u_chk1/u_macro": "CHK1",
    "u_ldpc/u_chk2/u_macro": "CHK2",
    "u_deint/u_sram/u_macro": "DEINT",
    "u_has/u_store/u_macro": "HAS",
}
TRUNK_PREFIX = "core_clk_"

# DATABASE
parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["overview", "clock", "congestion", "pins"])
parser.add_argument("db")
parser.add_argument("out")
parser.add_argument("--work", required=True)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--width", type=int, default=0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--window", type=float, nargs=4, default=[980, 56, 1000, 70], metavar=("X1", "Y1", "X2", "Y2"))
arguments = parser.parse_args()

os.makedirs(arguments.work, exist_ok=True)
die = None
macros = {}
bin_size = 0.0
density = []
port = None
cells = {}
sinks = []
edges = []
gcells = []
if arguments.kind != "pins":
    data_path = os.path.join(arguments.work, arguments.kind + ".txt")
    routing = "1" if arguments.kind == "congestion" else "0"
    environment = dict(os.environ, DB=arguments.db, DATA=data_path, CLOCK=arguments.clock, ROUTING=routing)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit"]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_pictures.tcl")
    log_path = os.path.join(arguments.work, arguments.kind + ".log")
    with open(log_path, "w") as log:
        status = subprocess.call(command + [script], env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"pictures: openroad failed on {arguments.db}, see {log_path}")

    with open(data_path) as data:
        for line in data:
            fields = line.split()
            if fields[0] == "die":
                die = pya.DBox(*map(float, fields[1:5]))
            elif fields[0] == "macro":
                macros[fields[1]] = pya.DBox(*map(float, fields[2:6]))
            elif fields[0] == "bin":
                bin_size = float(fields[1])
            elif fields[0] == "density":
                density.append((int(fields[1]), int(fields[2]), float(fields[3])))
            elif fields[0] == "port":
                port = pya.DPoint(float(fields[2]), float(fields[3]))
            elif fields[0] in ("cell", "sink"):
                driver, name = fields[1], fields[2]
                location = pya.DPoint(float(fields[3]), float(fields[4]))
                if fields[0] == "cell":
                    cells[name] = location
                else:
                    sinks.append(location)
                edges.append((driver, name, location))
            elif fields[0] == "gcell":
                gcells.append((pya.DBox(*map(float, fields[1:5])), float(fields[5]), fields[6] == "1"))
    if die is None or port is None or len(macros) != len(SHORT_NAMES):
        sys.exit(f"pictures: {data_path} lacks the die, the clock port or some of the ten macros")
    cells["port:" + arguments.clock] = port
else:
    # The close-up window stands in for the die, so the legend and the margin
    # are placed against the window.
    die = pya.DBox(*arguments.window)

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pictures")
styles = []


def layer(fill, frame=None, line_width=1, dither=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame or fill, line_width, dither))
    return top.shapes(index)


def line(shapes, start, end, width):
    shapes.insert(pya.DPath([start, end], width))


def text(shapes, string, centre, height, vertical=False):
    generator = pya.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / 0.7)
    if vertical:
        region.transform(pya.Trans.R90)
    box = region.bbox()
    offset = pya.Vector(round(centre.x / layout.dbu) - box.center().x, round(centre.y / layout.dbu) - box.center().y)
    shapes.insert(region.moved(offset))


def fit_text(string, box, height):
    return min(height, 0.8 * box.width() / (0.83 * len(string)), 0.6 * box.height())


def colour(value):
    return int(value.lstrip("#"), 16)


def render(view_box, width):
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for number, fill, frame, line_width, dither in styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame)
        properties.width = line_width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    height = round(width * view_box.height() / view_box.width())
    view.save_image_with_options(arguments.out, width, height, 0, 2, 0, view_box, False)
    print(f"pictures: {arguments.out} {width} x {height}")


def legend(entries, title, note=""):
    left = die.right + 0.04 * die.width()
    size = 0.035 * die.height()
    label_shapes = layer("#202020")
    top_y = die.top - size
    text_height = 0.6 * size
    label_width = max(len(label) for _, label in entries + [(None, title)]) * 0.83 * text_height
    text(label_shapes, title, pya.DPoint(left + len(title) * 0.83 * text_height / 2, top_y), text_height)
    for row, (fill, label) in enumerate(entries):
        y = top_y - (row + 1.3) * 1.4 * size
        layer(fill, "#404040").insert(pya.DBox(left, y - size / 2, left + size, y + size / 2))
        text(label_shapes, label, pya.DPoint(left + 1.4 * size + len(label) * 0.83 * text_height / 2, y), text_height)
    if note:
        y = top_y - (len(entries) + 1.5) * 1.4 * size
        text(label_shapes, note, pya.DPoint(left + len(note) * 0.83 * text_height * 0.4, y), text_height * 0.8)
    return max(left + 1.4 * size + label_width, left + len(title) * 0.83 * text_height) + 0.02 * die.width()


def macro_boxes(fill, name_height):
    boxes = layer(fill, "#303030", 2)
    names = layer("#1a1a1a")
    for name, box in macros.items():
        boxes.insert(box)
        label = SHORT_NAMES.get(name, name)
        text(names, label, box.center(), fit_text(label, box, name_height))


def outline():
    layer("#ffffff", "#202020", 2, 1).insert(die)


margin = 0.015 * die.width()

# OVERVIEW WITH THE CLOCK TRUNK
if arguments.kind == "overview":
    trunk = {name for name in cells if name.startswith(TRUNK_PREFIX) and "_tap_" not in name
             and "_pad_" not in name}
    if not trunk:
        sys.exit(f"pictures: {arguments.db} has no {TRUNK_PREFIX} trunk cells on {arguments.clock}")
    trunk.add("port:" + arguments.clock)
    loads = {}
    for driver, name, _ in edges:
        loads.setdefault(driver, []).append(name)

    # Delay pads and clock gates between two trunk cells are skipped, so each
    # line joins a trunk cell to the next trunk cells or local tree cells.
    trunk_lines = []
    tap_lines = []
    for source in trunk:
        stack = list(loads.get(source, []))
        while stack:
            name = stack.pop()
            if name in trunk:
                trunk_lines.append((cells[source], cells[name]))
            elif "_tap_" in name:
                tap_lines.append((cells[source], cells[name]))
            elif name in cells:
                stack.extend(loads.get(name, []))

    outline()
    shades = ["#e4e9f0", "#c9d3e1", "#a9b8cd", "#8499b5"]
    shading = [layer(fill) for fill in shades]
    for x, y, share in density:
        step = min(int(share / 0.2), len(shades) - 1)
        if share > 0.05:
            shading[step].insert(pya.DBox(x * bin_size, y * bin_size, (x + 1) * bin_size, (y + 1) * bin_size))
    taps = layer("#e8a0a0")
    for start, end in tap_lines:
        line(taps, start, end, 2.5)
    macro_boxes("#f3e3c3", 75)
    wires = layer("#c00000")
    nodes = layer("#800000")
    for start, end in trunk_lines:
        line(wires, start, end, 9)
    for name in trunk:
        point = cells[name]
        nodes.insert(pya.DBox(point.x - 14, point.y - 14, point.x + 14, point.y + 14))
    print(f"pictures: {len(trunk) - 1} trunk cells, {len(trunk_lines)} trunk lines, {len(tap_lines)} local tree lines")
    render(die.enlarged(margin, margin), arguments.width or 900)

# WHOLE CLOCK TREE BY LEVEL
elif arguments.kind == "clock":
    level = {"port:" + arguments.clock: 0}
    for driver, name, _ in edges:
        if name in cells:
            level[name] = level[driver] + 1
    deepest = max(level[driver] for driver, _, _ in edges)
    palette = ["#252525", "#08306b", "#2171b5", "#6baed6", "#74c476", "#238b45", "#8c6d31", "#e6ab02",
               "#fd8d3c", "#e31a1c", "#a50f15", "#e7298a", "#ae017e", "#7a0177", "#6a51a3", "#3f007d"]
    groups = min(deepest + 1, len(palette))

    def group(depth):
        return depth * groups // (deepest + 1)

    outline()
    macro_boxes("#f0f0f0", 60)
    sink_shapes = layer("#b0b0b0")
    for point in sinks:
        sink_shapes.insert(pya.DBox(point.x - 2, point.y - 2, point.x + 2, point.y + 2))
    wires = [layer(palette[index]) for index in range(groups)]
    for driver, name, location in edges:
        depth = level[driver]
        line(wires[group(depth)], cells[driver], location, 6 if depth < 8 else 3)
    entries = []
    for index in range(groups):
        depths = [str(depth) if depth else "port" for depth in range(deepest + 1) if group(depth) == index]
        entries.append((palette[index], depths[0] if len(depths) == 1 else f"{depths[0]} to {depths[-1]}"))
    right = legend(entries, f"{arguments.clock} level")
    print(f"pictures: {len(cells) - 1} clock cells, {len(sinks)} sinks, {deepest} levels")
    render(pya.DBox(die.left - margin, die.bottom - margin, right, die.top + margin), arguments.width or 1600)

# GLOBAL ROUTING USAGE
elif arguments.kind == "congestion":
    # Usage in the database includes the tracks taken by blockages and layer
    # adjustments, so a gcell without signal routes reads about 50%.
    bounds = [40, 60, 70, 80, 90]
    palette = ["#f7f7f7", "#dde6ee", "#ffffb2", "#fecc5c", "#fd8d3c", "#e31a1c", "#67001f"]
    regions = [pya.Region() for _ in palette]
    for box, usage, overflow in gcells:
        index = len(palette) - 1 if overflow else sum(usage >= bound for bound in bounds)
        regions[index].insert(pya.Box.from_dbox(box.transformed(pya.DCplxTrans(1 / layout.dbu))))
    outline()
    for fill, region in zip(palette, regions):
        layer(fill).insert(region.merged())
    macro_boxes("#d0d0d0", 60)
    labels = [f"under {bounds[0]}%"] + [f"{low} to {high}%" for low, high in zip(bounds, bounds[1:])]
    labels += [f"{bounds[-1]}% and over", "overflow"]
    right = legend(list(zip(palette, labels)), "tracks in use", "blockages included")
    overflowing = sum(overflow for _, _, overflow in gcells)
    print(f"pictures: {len(gcells)} gcells, {overflowing} with a layer over capacity")
    render(pya.DBox(die.left - margin, die.bottom - margin, right, die.top + margin), arguments.width or 1600)

# SRAM PIN FIELD
else:
    chip_layout = pya.Layout()
    chip_layout.read(arguments.db)
    chip = chip_layout.top_cell()
    scale = pya.ICplxTrans(chip_layout.dbu / layout.dbu)
    window = pya.Box.from_dbox(die.transformed(pya.DCplxTrans(1 / chip_layout.dbu)))

    def shapes_in_window(number, datatype, depth=0):
        index = chip_layout.find_layer(number, datatype)
        if index is None:
            return pya.Region()
        shapes = chip.begin_shapes_rec_touching(index, window)
        shapes.min_depth = depth
        return (pya.Region(shapes) & pya.Region(window)).transformed(scale)

    # Boundaries are taken from the child cells only, because the top cell's
    # own 235/4 shape is the die. The macro is filled so that its edge reads
    # against the standard cells.
    layer("#f4ecd8", "#8a6d3b", 2).insert(shapes_in_window(235, 4, 1))
    layer("#ffffff", "#6e6e6e", 1, 1).insert(shapes_in_window(236, 0, 1))
    drawn_layers = [
        ("li1", 67, 20, "#c9b3de", 5), ("mcon", 67, 44, "#5b3a80", 0),
        ("met1", 68, 20, "#4f7bd9", 9), ("via", 68, 44, "#1b2f80", 0),
        ("met2", 69, 20, "#d6336c", 4), ("via2", 69, 44, "#7a1033", 0),
        ("met3", 70, 20, "#2f9e44", 8), ("via3", 70, 44, "#0b4d1c", 0),
        ("met4", 71, 20, "#f08c00", 13),
    ]
    entries = []
    for name, number, datatype, fill, dither in drawn_layers:
        shapes = shapes_in_window(number, datatype)
        layer(fill, fill, 1, dither).insert(shapes)
        entries.append((fill, f"{name} {number}/{datatype}"))
        print(f"pictures: {name} {shapes.count()} shapes in the window")

    # Pin names come from the macro's met4 labels, and each cell is named by
    # its master, because the GDS keeps no instance names.
    labels = layer("#1a1a1a")
    pin_height = 0.4
    label_index = chip_layout.find_layer(71, 5)
    iterator = chip.begin_shapes_rec_touching(label_index, window)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            position = iterator.dtrans() * pya.DPoint(shape.dtext.x, shape.dtext.y)
            if die.contains(position):
                label = shape.text_string
                length = len(label) * 0.83 * pin_height
                text(labels, label, pya.DPoint(position.x, position.y + 0.7 + length / 2), pin_height, True)
        iterator.next()
    for instance in chip.each_overlapping_inst(window):
        master = chip_layout.cell(instance.cell_index).name
        box = instance.dbbox_per_layer(chip_layout.find_layer(236, 0))
        if master.startswith("sky130_fd_sc_hd__") and box.inside(die) \
                and not any(word in master for word in ("fill", "tapvpwrvgnd", "decap")):
            label = master.replace("sky130_fd_sc_hd__", "")
            text(labels, label, pya.DPoint(box.center().x, box.bottom + 0.45), 0.35)

    entries += [("#f4ecd8", "macro 235/4"), ("#ffffff", "cell 236/0")]
    right = legend(entries, f"x {die.left:g} to {die.right:g}, y {die.bottom:g} to {die.top:g} um")
    render(pya.DBox(die.left - margin, die.bottom - margin, right, die.top + margin), arguments.width or 1400)
