# ----------------------------------------------------------------------------
# image.py    Layout picture of a placed DEF
# ----------------------------------------------------------------------------
# klayout -zz -rd def=FILE -rd lefs="A B" -rd png=FILE -r flow/image.py
import pya

WIDTH = 1200

# Drawing layers: index, fill colour, frame colour, dither pattern
STYLE = {
    "core":   (1, 0xFFFFFF, 0x000000, 1),
    "cell":   (2, 0x9AB8D8, 0x9AB8D8, 0),
    "clock":  (3, 0xD04040, 0xD04040, 0),
    "macro":  (4, 0xE8C070, 0x805010, 0),
    "strap":  (5, 0x8060C0, 0x8060C0, 0),
    "pin":    (6, 0x000000, 0x000000, 0),
}

# The reader leaves cells without a GDS view empty, with the DEF location
# as their origin, so their outlines come from the LEF SIZE statements.
sizes = {}
for lef in lefs.split():
    with open(lef) as handle:
        name = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for name, (index, *_) in STYLE.items()}

# Instances by kind, with outlines from the LEF sizes. Tap cells and the
# grid's via cells are left out.
for instance in top.each_inst():
    cell_name = instance.cell.name
    if cell_name not in sizes or "tapvpwrvgnd" in cell_name:
        continue
    width, height = sizes[cell_name]
    outline = pya.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
    turned = outline.transformed(pya.Trans(instance.trans.rot, instance.trans.is_mirror(), pya.Vector()))
    box = turned.moved(instance.trans.disp - turned.p1)
    if cell_name.startswith("sky130_sram"):
        kind = "macro"
    elif "clkbuf" in cell_name or "clkinv" in cell_name:
        kind = "clock"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)

# Outline, met5 straps and pins
canvas.shapes(layers["core"]).insert(top.bbox())
for info_index in source.layer_indexes():
    info = source.get_info(info_index)
    if info.name == "met5":
        canvas.shapes(layers["strap"]).insert(top.shapes(info_index))
    elif info.name.endswith(".PIN"):
        for shape in top.shapes(info_index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(4000, 4000))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# The first layer in the list is drawn on top
for name, (index, fill, frame, dither) in reversed(list(STYLE.items())):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.transparent = name == "strap"
    view.insert_layer(view.begin_layers(), properties)
view.max_hier()
view.zoom_box(canvas.dbbox().enlarged(20, 20))

box = canvas.dbbox().enlarged(20, 20)
view.save_image(png, WIDTH, int(WIDTH * box.height() / box.width()))
