# Renders a DEF with its LEF views to a PNG: klayout -zz -r scripts/layout_image.py -rd def=X.def -rd out=Y.png -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_path if "def_path" in globals() else globals()["def"], options, True)
view.max_hier()

# The supply straps cover the die, so only cell outlines and met2 to met3 signal shapes are shown.
shown = ("OUTLINE", "met2", "met3")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1200, 750)
