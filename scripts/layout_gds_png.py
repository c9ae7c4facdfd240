# klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r scripts/layout_gds_png.py
import pya

# Metal2 to Metal4 and the outline only; the supply straps would hide the signal wires
shown = {(10, 0), (30, 0), (50, 0), (189, 0)}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()
view.zoom_fit()
view.save_image(png, 900, 643)
