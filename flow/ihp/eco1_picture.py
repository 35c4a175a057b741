# Picture of the region that the ECO of release 1.1 changed: a window of a GDS around a point, with boxes on the
# changed cells, as a PNG.
# klayout -zz -r eco1_picture.py -rd gds=FINAL.gds -rd png=OUT.png -rd center=X,Y -rd half=UM
#   [-rd boxes="X1,Y1,X2,Y2 ..."] [-rd width=PIXELS]   coordinates in um
import pya

width = int(globals().get("width", 800))
x, y = (float(v) for v in center.split(","))
size = float(half)

layout = pya.Layout()
layout.read(gds)
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Cell outlines and the routing layers up to Metal4: the layers of the devices and the supply straps above hide
# the change
shown = {8, 10, 19, 29, 30, 49, 50, 189}
layer = view.begin_layers()
while not layer.at_end():
    info = layout.get_info(layer.current().layer_index())
    if info.layer not in shown:
        layer.current().visible = False
    layer.next()
for text in globals().get("boxes", "").split():
    x1, y1, x2, y2 = (float(v) for v in text.split(","))
    marker = pya.Annotation()
    marker.p1 = pya.DPoint(x1, y1)
    marker.p2 = pya.DPoint(x2, y2)
    marker.style = pya.Annotation.StyleRuler
    marker.outline = pya.Annotation.OutlineBox
    marker.fmt = ""
    marker.fmt_x = ""
    marker.fmt_y = ""
    view.insert_annotation(marker)
view.zoom_box(pya.DBox(x - size, y - size * 0.6, x + size, y + size * 0.6))
view.save_image(png, width, int(width * 0.6))
