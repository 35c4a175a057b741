# Picture of a placed or routed design: the DEF with the kit's and the memories' LEF views, as a PNG.
# klayout -zz -r picture.py -rd design=DESIGN.def -rd png=OUT.png -rd lefs="TECH.lef CELLS.lef ..." [-rd width=PIXELS]
import pya

width = int(globals().get("width", 1200))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(design, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Supply straps hide the cells
layer = view.begin_layers()
while not layer.at_end():
    name = layout.get_info(layer.current().layer_index()).name
    if name.startswith(("Metal5", "TopMetal", "TopVia", "Via4")):
        layer.current().visible = False
    layer.next()
view.zoom_fit()
view.save_image(png, width, width * 760 // 1200)
