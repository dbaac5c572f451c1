import re

import pya


def kit_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\S+) (.*)$", line.strip())
            if match and match.group(1) == name:
                return match.group(2).replace("{", " ").replace("}", " ").split()
    # KLayout ends a script's sys.exit() quietly with status 0, so errors are raised.
    raise RuntimeError(f"groute_congestion: {name} is not set in {path}")


# MACRO SIZES
sizes = {}
for path in kit_setting(kit, "kit_macro_lefs"):
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# DIE AND MACROS FROM THE DEF
with open(layout_def) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = []
for master, x, y in re.findall(r"- \S+ (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    if master in sizes:
        width, height = sizes[master]
        macros.append((float(x) / units, float(y) / units, width, height))

# OVERFULL GCELL EDGES
# Each entry of the router's report is one gcell with its capacity and usage
# after the layer adjustments.
with open(report) as handle:
    text = handle.read()
edges = re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
levels = [layout.layer(10 + index, 0) for index in range(3)]  # up to 110%, 125%, beyond

top.shapes(outline).insert(pya.DBox(*die))
for x, y, width, height in macros:
    top.shapes(blocks).insert(pya.DBox(x, y, x + width, y + height))
for capacity, usage, x0, y0, x1, y1 in edges:
    ratio = float(usage) / max(float(capacity), 1.0)
    level = 0 if ratio <= 1.10 else 1 if ratio <= 1.25 else 2
    top.shapes(levels[level]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer, frame, fill, pattern in [
    ("1/0", 0x000000, 0xffffff, 1),
    ("2/0", 0x606060, 0xc0c0c0, 0),
    ("10/0", 0xd0a000, 0xf0c000, 0),
    ("11/0", 0xe06000, 0xf08000, 0),
    ("12/0", 0xc00000, 0xe00000, 0),
]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(picture_width)
view.save_image(out, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"groute_congestion: {len(edges)} overfull gcell edges drawn in {out}")
