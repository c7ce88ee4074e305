# Placement picture from scripts/layout_boxes.tcl, one colour a unit
#   klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd png=X.png
import pya

palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939",
           "#8c6d31", "#843c39", "#7b4173", "#3182bd"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None

shapes = []
with open(boxes) as handle:
    for line in handle:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            die = box
        else:
            shapes.append((unit.split("/")[0], box))

# colours in the order of the unit names, printed as the legend
for number, group in enumerate(sorted({group for group, _ in shapes})):
    layers[group] = layout.layer(number + 1, 0, group)
    print("%-22s %s" % (group, palette[number % len(palette)]))
for group, box in shapes:
    top.shapes(layers[group]).insert(box)

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
iterator = view.begin_layers()
index = 0
while not iterator.at_end():
    properties = iterator.current().dup()
    if properties.source_layer == 100:
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        colour = int(palette[index % len(palette)][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        index += 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width) if "width" in globals() else 800, int(height) if "height" in globals() else 800)
