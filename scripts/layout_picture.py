# Layout picture of a placed block or a GDS file
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd source=DEF -rd image=PNG
#   -rd platform=DIR -rd lefs="FILE ..." [-rd size=PIXELS]
# or as: $PYTHON_EXE scripts/layout_picture.py --gds FILE --image PNG
#   [--size PIXELS] [--small PNG] [--small-size PIXELS] [--lyp FILE] [--marks FILE]
#   [--window LEFT BOTTOM RIGHT TOP] [--layers NAME ...]

import argparse
import os
import sys
import time

import pya

GDS_LAYERS = ["Metal1.drawing", "Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing",
              "TopMetal1.drawing", "TopMetal2.drawing", "SRAM.drawing"]
BOUNDARY_LAYER = 189
MARK_SIDE = 25.0
MARK_COLOURS = {False: 0x0000ff, True: 0xff00ff}


def fail(message):
    print(f"layout_picture: FAIL {message}")
    sys.exit(1)


def save_picture(view, box, image, size):
    scale = size / max(box.width(), box.height())
    width = max(1, round(box.width() * scale))
    height = max(1, round(box.height() * scale))
    view.save_image(image, width, height)
    print(f"layout_picture: wrote {image} ({width} x {height} px)")


def read_marks(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    marks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 7:
                    raise ValueError
                x0, y0, x1, y1 = (float(field) for field in fields[1:5])
                cells, used = int(fields[5]), int(fields[6])
            except ValueError:
                fail(f"{path} line {number} is not a name, a box in um, a cell count and a count in use: {line.strip()}")
            if x1 <= x0 or y1 <= y0 or cells < 1 or not 0 <= used <= cells:
                fail(f"{path} line {number} has an empty box or wrong counts: {line.strip()}")
            marks.append((fields[0], pya.DBox(x0, y0, x1, y1), used > 0))
    if not marks:
        fail(f"{path} holds no marks")
    return marks


def draw_gds(arguments):
    from klayout import lay

    parser = argparse.ArgumentParser(prog="layout_picture.py")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--size", type=int, default=1600)
    parser.add_argument("--small")
    parser.add_argument("--small-size", type=int, default=600)
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--marks")
    # A part of the layout in um, and the layers to show, for a close-up
    parser.add_argument("--window", type=float, nargs=4)
    parser.add_argument("--layers", nargs="+", default=GDS_LAYERS)
    options = parser.parse_args(arguments)
    unknown = [name for name in options.layers if name not in GDS_LAYERS]
    if unknown:
        fail(f"no such layer to show: {' '.join(unknown)}")
    for path in (options.gds, options.lyp):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    marks = read_marks(options.marks) if options.marks else []
    start = time.time()

    # Read the GDS into a view of its single top cell
    print(f"layout_picture: reading {options.gds}")
    view = lay.LayoutView()
    view.load_layout(options.gds, True)
    layout = view.active_cellview().layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{options.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    box = top.dbbox()
    if box.empty():
        fail(f"{top.name} is empty")

    # Count each cell's shapes through its hierarchy, apart from boundaries
    drawn_layers = [index for index in layout.layer_indexes()
                    if layout.get_info(index).layer != BOUNDARY_LAYER]
    total = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        count = sum(cell.shapes(layer).size() for layer in drawn_layers)
        for instance in cell.each_inst():
            count += instance.size() * total[instance.cell_index]
        total[index] = count
    print(f"layout_picture: {top.name} is {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.cells()} cells, {total[top.cell_index()]} shapes in its hierarchy")

    # List the blocks placed in the top, larger than 1% of its area
    blocks = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.dbbox().area() > 0.01 * box.area():
            blocks.setdefault(cell.cell_index(), []).append(instance)
    for index, instances in sorted(blocks.items(), key=lambda item: layout.cell(item[0]).name):
        cell = layout.cell(index)
        own = sum(cell.shapes(layer).size() for layer in drawn_layers)
        placed = sum(instance.size() for instance in instances)
        print(f"layout_picture: block {cell.name} placed {placed} times, {own} own shapes, "
              f"{total[index]} in its hierarchy, {cell.child_instances()} child instances")

    # Refuse blocks that hold their outline alone, which would be drawn empty
    outlines = [layout.cell(index).name for index in blocks if total[index] == 0]
    if outlines:
        fail(f"{options.gds} holds only the outline of {' '.join(outlines)}")

    # Show the metals and the SRAM arrays in the kit's colours, down to the leaf cells
    # The kit marks SRAM.drawing as not valid, which would hide the arrays.
    view.load_layer_props(options.lyp)
    shown = set()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        properties.visible = properties.name in options.layers
        if properties.visible:
            properties.valid = True
            shown.add(properties.name)
        view.set_layer_properties(layer, properties)
        layer.next()
    absent = [name for name in options.layers if name not in shown]
    if absent:
        fail(f"{options.lyp} has no {' '.join(absent)}")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ruler-color", "#000000")
    view.max_hier()

    # Outline each block and label it with its cell name
    for index, instances in blocks.items():
        for instance in instances:
            for placement in instance.cell_inst.each_trans():
                outline = layout.cell(index).bbox().transformed(placement).to_dtype(layout.dbu)
                annotation = lay.Annotation()
                annotation.p1 = outline.p1
                annotation.p2 = outline.p2
                annotation.outline = lay.Annotation.OutlineBox
                annotation.style = lay.Annotation.StyleLine
                annotation.fmt = layout.cell(index).name
                annotation.fmt_x = ""
                annotation.fmt_y = ""
                annotation.main_position = lay.Annotation.PositionP1
                annotation.main_xalign = lay.Annotation.AlignLeft
                annotation.main_yalign = lay.Annotation.AlignBottom
                view.insert_annotation(annotation)

    # Mark the spare clusters
    # Grow each box to at least 25 um, or 2% of the layout's larger side,
    # because a cluster three rows high would vanish in the small picture.
    # The marks go on layers 10000 and 10001, which the kit leaves free.
    if marks:
        side = max(MARK_SIDE, 0.02 * max(box.width(), box.height()))
        outside = [name for name, cluster, _ in marks if not box.contains(cluster.p1) or not box.contains(cluster.p2)]
        if outside:
            fail(f"{len(outside)} marks lie outside {top.name}, such as {' '.join(outside[:5])}")
        for used, colour in MARK_COLOURS.items():
            mark_layer = layout.layer(10000 + int(used), 0)
            for name, cluster, in_use in marks:
                if in_use != used:
                    continue
                width = max(cluster.width(), side)
                height = max(cluster.height(), side)
                left = min(max(cluster.center().x - width / 2, box.left), box.right - width)
                bottom = min(max(cluster.center().y - height / 2, box.bottom), box.top - height)
                top.shapes(mark_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))
            properties = lay.LayerProperties()
            properties.source = f"{10000 + int(used)}/0@1"
            properties.name = "spare clusters in use" if used else "spare clusters"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 1
            properties.width = 3
            view.insert_layer(view.end_layers(), properties)
        used_count = sum(1 for _, _, in_use in marks if in_use)
        print(f"layout_picture: marked {len(marks)} spare clusters at least {side:.0f} um wide, "
              f"{used_count} with cells in use in magenta, the rest in blue")

    # Write the large picture and the small one, of the window if one is given
    if options.window:
        window = pya.DBox(*options.window)
        if window.empty() or not box.contains(window.p1) or not box.contains(window.p2):
            fail(f"the window {options.window} is empty or lies outside {top.name}")
        box = window
    view.zoom_box(box)
    save_picture(view, box, options.image, options.size)
    if options.small:
        save_picture(view, box, options.small, options.small_size)
    print(f"layout_picture: done in {time.time() - start:.1f} s")
    return 0


# Draw a GDS when options are given, since KLayout's own interpreter passes none
if len(sys.argv) > 1:
    sys.exit(draw_gds(sys.argv[1:]))

missing = [name for name in ("source", "image", "platform", "lefs") if name not in globals()]
if missing:
    print(f"layout_picture: missing -rd {' '.join(missing)}")
    sys.exit(1)
size = int(globals().get("size", "1000"))
lef_files = lefs.split()
for path in [source] + lef_files:
    if not os.path.isfile(path):
        print(f"layout_picture: cannot read {path}")
        sys.exit(1)

# Read the DEF with the run-time platform's technology and layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_net_names = False

# Draw the whole hierarchy in the kit's layer colours
view = pya.LayoutView()
view.load_layout(source, options, "")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Hide the TopMetal2 supply straps and their vias, which cover the cells
hidden = {133, 134}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.source_layer in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, round(size * box.height() / box.width()))
view.save_image(image, size, height)
print(f"layout_picture: wrote {image} ({size} x {height} px)")
