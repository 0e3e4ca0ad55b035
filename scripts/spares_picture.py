"""Picture of the spare groups over the layout."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import spares  # noqa: E402

def_path, plan_path, png_path = sys.argv[1:4]
masters = spares.read_lef(sys.argv[4:])
rows, macros, cells, placed = spares.read_def(def_path, masters)
groups = spares.read_plan(plan_path)
if not placed or not groups:
    sys.exit(f"{def_path} holds no spare cells, or {plan_path} no groups")
x0 = min(row[0] for row in rows) - 2.052
y0 = min(row[1] for row in rows) - 2.16
die = (0.0, 0.0, max(box[2] for box in macros) + 2.024, max(box[3] for box in macros) + 2.187)

# Draw into a layout, one layer for each colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("stpw")
layers = {}
font = db.TextGenerator.default_generator()


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])


def text(string, x, y, height, name="text"):
    region = font.text(string.upper(), layout.dbu, height)
    region.move(round(x / layout.dbu) - region.bbox().left, round(y / layout.dbu) - region.bbox().center().y)
    shapes(name).insert(region)


kinds = {"flop": "spare flop", "logic": "spare gates and delay cell", "tie": "tie cells"}
shapes("die").insert(db.DBox(*die))
for box in macros:
    shapes("macro").insert(db.DBox(*box))
for _, x, y in cells:
    shapes("cell").insert(db.DBox(x - 0.15, y - 0.12, x + 0.15, y + 0.12))
for name, x, y in placed:
    kind = re.sub(r"^spare_r\d+_c\d+_([a-z]+)\d*$", r"\1", name)
    layer = "flop" if kind == "flop" else "tie" if kind.startswith("tie") else "logic"
    size = 0.9 if layer == "flop" else 0.6
    shapes(layer).insert(db.DBox(x - size, y - size, x + size, y + size))
for _, x, y in groups:
    shapes("grid").insert(db.DBox(x - 1.6, y - 0.12, x + 1.6, y + 0.12))
    shapes("grid").insert(db.DBox(x - 0.12, y - 1.6, x + 0.12, y + 1.6))

# Add the legend beside the die
left = die[2] + 12
y = die[3] - 4
text(f"{len(groups)} spare groups", left, y, 5.5)
y -= 14
for name, caption in [("grid", "grid point of a group"), ("flop", kinds["flop"]), ("logic", kinds["logic"]), ("tie", kinds["tie"]),
                      ("cell", "standard cells"), ("macro", "SRAM macro")]:
    shapes(name).insert(db.DBox(left, y - 2.5, left + 5, y + 2.5))
    text(caption, left + 8, y, 4)
    y -= 8
y -= 6
for line in ["Spares are drawn larger than", "they are. Wires and fill are", "not shown."]:
    text(line, left, y, 3, "note")
    y -= 5.5
shapes("text").insert(db.DBox(left, die[1] + 12, left + 50, die[1] + 13))
text("50 um", left + 54, die[1] + 12.5, 3.5)
text(f"made by make spares-picture from {os.path.basename(def_path)}", left, die[1] + 3, 3, "note")

# Render without a display
styles = {"die": ("#ffffff", "#000000"), "macro": ("#f2ead3", "#5a4a2a"), "cell": ("#c8c8c8", None), "grid": ("#000000", None),
          "flop": ("#c8102e", None), "logic": ("#2171b5", None), "tie": ("#1b9e77", None), "text": ("#000000", None),
          "note": ("#404040", None)}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name in ["die", "macro", "cell", "tie", "logic", "flop", "grid", "text", "note"]:
    fill, outline = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((outline or fill)[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 110, die[3] + 4))
view.save_image_with_options(png_path, 1100, round(1100 * (die[3] - die[1] + 8) / (die[2] - die[0] + 114)), 2, 2, 0, db.DBox(), False)
print(f"spare picture: {len(placed)} spare and tie cells in {len(groups)} groups, written to {png_path}")
