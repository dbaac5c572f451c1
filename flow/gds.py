import os
import re
import sys

import pya


# KLayout returns 0 from sys.exit, so a failure leaves the process by hand.
def fail(message):
    print(message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


def kit_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\S+) (.*)$", line.strip())
            if match and match.group(1) == name:
                return match.group(2).replace("{", " ").replace("}", " ").split()
    fail(f"gds: {name} is not set in {path}")


pdk = kit_setting(kit, "kit_pdk")[0]
lefs = kit_setting(kit, "kit_tech_lef") + kit_setting(kit, "kit_cell_lef") + kit_setting(kit, "kit_macro_lefs")
layouts = kit_setting(kit, "kit_cell_gds") + kit_setting(kit, "kit_macro_gds")

# READ THE DEF
technology = pya.Technology()
technology.load(f"{pdk}/libs.tech/klayout/tech/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = f"{pdk}/libs.tech/klayout/tech/sg13g2.map"
layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# REPLACE THE ABSTRACTS
library = pya.Layout()
for path in layouts:
    library.read(path)
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None and cell.name.startswith("VIA_"):
        continue
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    fail(f"gds: no layout for {', '.join(sorted(set(missing)))}")

layout.write(out)
print(f"gds: wrote {out}")
