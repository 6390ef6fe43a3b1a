# klayout -zz -rd gds=G -rd out=PNG [-rd width=700] -r scripts/layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# routing layers only, so that the wires show above the cells
routing = {(number, 0) for number in (20, 30, 40, 50, 60, 70)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in routing
    layers.next()
view.zoom_fit()
size = int(globals().get("width", 700))
cell = view.active_cellview().layout().top_cell().bbox()
view.save_image(out, size, int(size * cell.height() / cell.width()))
