# Layout picture from a layout_dump.tcl file: klayout -b -r layout_picture.py -rd dump=F -rd out=F.png -rd width=N
import colorsys
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Shapes
units = {}
marks = 0
for line in open(dump):
    field = line.split()
    if field[0] in ("die", "core"):
        top.shapes(layer(field[0])).insert(pya.Box(*map(int, field[1:5])))
    elif field[0] in ("macro", "cell", "tap", "flop"):
        x0, y0, x1, y1 = map(int, field[2:6])
        unit = field[1]
        if field[0] == "flop" or (field[0] == "cell" and not unit.startswith("_")):
            units[unit] = units.get(unit, 0) + 1
            name = "unit:" + unit
        else:
            name = "logic" if field[0] == "cell" else field[0]
        top.shapes(layer(name)).insert(pya.Box(x0, y0, x1, y1))

        # Pin edge of each macro: west in R0 and MX, east when mirrored
        if field[0] == "macro":
            edge = 400
            if field[6] in ("R0", "MX"):
                top.shapes(layer("pinedge")).insert(pya.Box(x0, y0, x0 + edge, y1))
            else:
                top.shapes(layer("pinedge")).insert(pya.Box(x1 - edge, y0, x1, y1))
    elif field[0] == "mark":
        # A marked cell is drawn as a ring 2 um wide, since most are a few sites
        x0, y0, x1, y1 = map(int, field[2:6])
        marks += 1
        top.shapes(layer("mark")).insert(pya.Box(x0 - 2000, y0 - 2000, x1 + 2000, y1 + 2000))
    elif field[0] == "pin":
        x0, y0, x1, y1 = map(int, field[2:6])
        top.shapes(layer("pin")).insert(pya.Box(x0 - 300, y0 - 300, x1 + 300, y1 + 300))

# Colours, largest units first
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
largest = sorted(units, key=lambda unit: -units[unit])
palette = {}
for index, unit in enumerate(largest):
    red, green, blue = colorsys.hsv_to_rgb((index * 0.61803) % 1.0, 0.8, 0.9 if units[unit] > 30 else 0.6)
    palette["unit:" + unit] = (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
fixed = {"die": 0x000000, "core": 0x808080, "macro": 0x6070a0, "tap": 0xd8d8d8,
         "pin": 0xff0000, "pinedge": 0xffd000, "logic": 0xb0b0b0, "mark": 0x000000}
order = ["die", "core", "tap", "logic"] + ["unit:" + unit for unit in largest] + ["macro", "pinedge", "pin", "mark"]
for name in order:
    if name not in layers:
        continue
    properties = pya.LayerProperties()
    properties.source = "%d/0@1" % (list(layers).index(name) + 1)
    colour = fixed.get(name, palette.get(name, 0x999999))
    properties.fill_color = colour
    properties.frame_color = 0x202840 if name == "macro" else colour
    properties.dither_pattern = 1 if name in ("die", "core", "mark") else 0
    properties.transparent = name in ("die", "core", "mark")
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, int(width), int(int(width) * 0.66))
with open(out + ".txt", "w") as legend:
    for unit in largest:
        legend.write("%06x %s %d\n" % (palette["unit:" + unit], unit, units[unit]))
    if "mark" in layers:
        legend.write("%06x marked cells (ECO) %d\n" % (fixed["mark"], marks))
