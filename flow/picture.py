# ----------------------------------------------------------------------------
# picture.py    Layout picture of the final GDS
# ----------------------------------------------------------------------------
# klayout -zz -rd gds=FILE -rd png=FILE -r flow/picture.py
import pya

# Routing layers of sky130 by GDS number, with their colours. met1 is left
# out, because its rails cover the rows.
LAYERS = {
    (69, 20): 0xC03080,
    (70, 20): 0x30A050,
    (71, 20): 0xD09020,
    (72, 20): 0x8060C0,
}
MACRO_LAYER = (235, 10)

source = pya.Layout()
source.read(gds)
top = source.top_cell()

# ============================================================================
# Block wires and macro outlines
# ============================================================================
# Only the top cell's own shapes are drawn, so cell layouts stay out of the
# picture, and each macro becomes a filled box.
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
for (number, datatype) in LAYERS:
    source_layer = source.find_layer(number, datatype)
    target_layer = picture.layer(number, datatype)
    if source_layer is not None:
        canvas.shapes(target_layer).insert(top.shapes(source_layer))
macro_layer = picture.layer(*MACRO_LAYER)
for instance in top.each_inst():
    if "sram" in instance.cell.name:
        canvas.shapes(macro_layer).insert(instance.bbox())
canvas.shapes(picture.layer(235, 4)).insert(top.bbox())

# ============================================================================
# Drawing
# ============================================================================
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = [(MACRO_LAYER, 0xE8C070, 0), ((235, 4), 0x000000, 1)]
styles += [(layer, colour, 0) for layer, colour in LAYERS.items()]
for (number, datatype), colour, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 940)
print(f"picture: {png} written")
