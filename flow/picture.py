# Layout picture, 1000 pixels wide: the cells of a placed design by kind
# (from flow/cell_boxes.tcl), or the routing of a GDS
#
#   python3 flow/picture.py cells BOXES PICTURE.png
#   python3 flow/picture.py metal GDS PICTURE.png TECHNOLOGY.lyt LAYERS.lyp
#
# PICTURE_WINDOW ("x0 y0 x1 y1", um) draws a part of the layout, and
# PICTURE_MARKS names a file of such boxes to outline in red.

import os
import sys

import klayout.db as db
import klayout.lay as lay

kind, layout_file, picture = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

if kind == "cells":
    # One box a cell, on a layer for each kind, later kinds on top
    kinds = [
        ("tap", "#e0e0e0"),
        ("logic", "#9ecae1"),
        ("buffer", "#fdae6b"),
        ("register", "#3182bd"),
        ("clock", "#e6550d"),
        ("gate", "#a50f15"),
        ("spare", "#31a354"),
        ("macro", "#969696"),
    ]
    layout = db.Layout()
    cell = layout.create_cell("picture")
    with open(layout_file) as boxes:
        for line in boxes:
            words = line.split()
            if words[0] == "die":
                layout.dbu = 1.0 / float(words[5])
                cell.shapes(layout.layer(100, 0)).insert(db.Box(*map(int, words[1:5])))
            else:
                index = [name for name, colour in kinds].index(words[0])
                cell.shapes(layout.layer(index + 1, 0)).insert(db.Box(*map(int, words[1:5])))
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (name, colour) in enumerate(kinds):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    outline = lay.LayerPropertiesNode()
    outline.source = "100/0"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
else:
    # Routing of the top cell, signals apart from supplies
    technology_file, layers_file = sys.argv[4:6]
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    source = db.Layout()
    source.read(layout_file, options)
    top = source.top_cell()

    # Supply shapes move to datatype 100 of their metal, found by the net
    # name that the GDS carries as property 1. Filled, the M1 and M2 rails
    # and the straps from M5 up would hide the signals and the SRAMs.
    supply = 100
    for metal in (19, 20, 30, 40, 50, 60, 70, 80, 90):
        index = source.find_layer(metal, 0)
        if index is None:
            continue
        supplies = source.layer(metal, supply)
        shapes = top.shapes(index)
        for shape in list(shapes.each()):
            if shape.property(1) in ("VDD", "VSS"):
                top.shapes(supplies).insert(shape)
                shapes.erase(shape)

    # The SRAM cells are empty in the GDS, so their outlines come from the
    # LEF sizes. The LEF paths count from the real folder of the GDS, past
    # any link in build/.
    sizes = {}
    for lef in options.lefdef_config.lef_files:
        macro = None
        with open(os.path.normpath(os.path.join(os.path.realpath(os.path.dirname(layout_file)), lef))) as text:
            for line in text:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    macro = words[1] if words[0] == "MACRO" else None
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3]))
    macros = source.layer(1000, 0)
    for instance in top.each_inst():
        child = source.cell(instance.cell_index)
        if child.is_empty() and child.name in sizes:
            top.shapes(macros).insert(instance.dcplx_trans * sizes[child.name])

    # Only the wires of the top cell are drawn. The vias carry no net name,
    # so the supply vias would draw the rails and straps again.
    top.prune_subcells()

    view.show_layout(source, False)
    view.load_layer_props(layers_file)

    # M2 to M7 signals in solid colours
    colours = {20: 0x4477aa, 30: 0xcc3311, 40: 0x228833, 50: 0xee7733, 60: 0xaa3377, 70: 0x33bbee}
    for properties in view.each_layer():
        index = properties.layer_index()
        info = source.get_info(index) if index >= 0 else None
        shown = info is not None and info.layer in colours and info.datatype == 0
        properties.visible = shown
        if shown:
            properties.fill_color = colours[info.layer]
            properties.frame_color = colours[info.layer]
            properties.dither_pattern = 0

    # SRAMs in grey under the routing, M8 and M9 straps as outlines over it
    outline = lay.LayerPropertiesNode()
    outline.source = "1000/0"
    outline.fill_color = 0xd9d9d9
    outline.frame_color = 0x525252
    outline.dither_pattern = 0
    outline.name = "SRAM"
    view.insert_layer(view.begin_layers(), outline)
    for metal in (80, 90):
        strap = lay.LayerPropertiesNode()
        strap.source = f"{metal}/{supply}"
        strap.frame_color = 0x737373
        strap.dither_pattern = 1
        strap.name = f"M{metal // 10} supply"
        view.insert_layer(view.end_layers(), strap)
    layout = source

    # Cells to mark, one box a line in um, as red outlines over the rest
    if os.environ.get("PICTURE_MARKS"):
        marks = source.layer(1001, 0)
        with open(os.environ["PICTURE_MARKS"]) as boxes:
            for line in boxes:
                top.shapes(marks).insert(db.DBox(*map(float, line.split())))
        mark = lay.LayerPropertiesNode()
        mark.source = "1001/0"
        mark.frame_color = 0xff0000
        mark.fill_color = 0xff0000
        mark.dither_pattern = 1
        mark.width = 2
        mark.name = "marked"
        view.insert_layer(view.end_layers(), mark)

view.max_hier()
box = layout.top_cell().dbbox()
if os.environ.get("PICTURE_WINDOW"):
    box = db.DBox(*map(float, os.environ["PICTURE_WINDOW"].split()))
view.zoom_box(box)
width = 1000
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
