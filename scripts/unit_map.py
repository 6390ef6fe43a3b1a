# klayout -zz -rd in_def=DEF -rd lefs="LEF..." -rd out=PNG [-rd image_width=700] -r scripts/unit_map.py
# cells coloured by the unit that they belong to, macros and slices as labelled boxes, no wires
import os
import re
import pya

units = [
    ("return crossbar", r"u_return_xbar\.", "#40c040"),
    ("port 0", r"g_port\\?\[0\\?\]\.", "#ff6060"),
    ("port 1", r"g_port\\?\[1\\?\]\.", "#ffb040"),
    ("port 2", r"g_port\\?\[2\\?\]\.", "#ffff50"),
    ("port 3", r"g_port\\?\[3\\?\]\.", "#ff60ff"),
    ("prefetch", r"u_(pf_tags|pf_buffer|predictor)\.", "#60a0ff"),
    ("intake", r"u_intake_xbar\.", "#50ffff"),
    ("L1 and issue", r"u_(l1_if|issue_arb)\.", "#c080ff"),
    ("ring and registers", r"u_(ring_station|top_regs)\.", "#a0a0a0"),
    ("slice logic", r"u_(window|alloc|store|table|drain|station|regs)\.|u_window_", "#40c040"),
]
other_colour = "#707070"
macro_colour = "#303848"

sizes = {}
for path in lefs.split():
    current = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            current = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and current:
            sizes[current] = (float(found.group(1)), float(found.group(2)))

text = open(in_def).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("map")
legend = units + [("other", "", other_colour), ("macro", "", macro_colour), ("text", "", "#ffffff")]
layer_of = {}
number_of = {}
for index, (label, _, colour) in enumerate(legend):
    number_of[label] = index + 1
    layer_of[label] = layout.layer(pya.LayerInfo(index + 1, 0))
patterns = [(label, re.compile(pattern)) for label, pattern, _ in units]
physical = re.compile(r"^(TAP|PHY_|FILLER|DECAP|fill)", re.IGNORECASE)
orientation_swaps = {"N", "S", "FN", "FS"}

top.shapes(layer_of["text"]).insert(pya.Box(*die))
for record in components.split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
    if not found:
        continue
    name, master, x, y, orientation = found.groups()
    if master not in sizes or physical.match(name):
        continue
    width, height = sizes[master]
    if orientation not in orientation_swaps:
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + int(width * scale), int(y) + int(height * scale))
    if height * width > 50.0:
        top.shapes(layer_of["macro"]).insert(box)
        label = "u_slice%s" % name[-1] if name.startswith("u_slice") else master.replace("fakeram7_", "").replace("fakeram_", "").replace("fakeregfile_", "")
        position = pya.Trans(box.center())
        top.shapes(layer_of["text"]).insert(pya.Text(label if name.startswith("u_slice") else label, position))
        continue
    unit = next((label for label, pattern in patterns if pattern.search(name)), "other")
    top.shapes(layer_of[unit]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
staged = out + ".oas"
layout.write(staged)
view.load_layout(staged, 0)
view.clear_layers()
for label, _, colour in legend:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number_of[label]
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16) if label not in ("macro", "text") else 0xc0c0c0
    node.dither_pattern = 0 if label != "text" else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(image_width) if "image_width" in globals() else 600
aspect = (die[3] - die[1]) / (die[2] - die[0])
view.save_image(out, size, int(size * aspect))
os.remove(staged)
