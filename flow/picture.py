import os
import re
import sys

try:
    import pya as db
    import pya as lay
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

# klayout -rd name=value defines globals, a python run passes name=value arguments
settings = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
for name in ("def", "out", "platform", "width", "height"):
    if name in globals():
        settings[name] = globals()[name]
if "def" not in settings or "out" not in settings:
    sys.exit("picture.py: give def=<placed or routed DEF> and out=<PNG>")
platform = settings.get("platform", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
width = int(settings.get("width", 800))
height = int(settings.get("height", 400))

with open(settings["def"]) as stream:
    text = stream.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

# technology, the three vt libraries and the macros named in the DEF
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lefs += [os.path.join(lef_dir, name + ".lef") for name in sorted(set(re.findall(r"\b(fakeram\w+)", text)))]

config = db.LEFDEFReaderConfiguration()
config.lef_files = [path for path in lefs if os.path.exists(path)]
# every macro is drawn from its LEF, since there is no GDS to resolve it against
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_pins = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_lef_labels = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

source = db.Layout()
source.read(settings["def"], options)
top = source.top_cell()

# a plain picture layout: die, cells, macros and pins
layout = db.Layout()
layout.dbu = source.dbu
picture = layout.create_cell("picture")
die_layer = layout.layer(1, 0, "die")
cell_layer = layout.layer(2, 0, "cells")
tap_layer = layout.layer(3, 0, "taps")
macro_layer = layout.layer(4, 0, "macros")
pin_layer = layout.layer(5, 0, "pins")

picture.shapes(die_layer).insert(db.DBox(*die))
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if box.empty() or name.startswith("VIA"):
        continue
    if name.startswith(("FILLER", "DECAP")):
        continue
    if name.startswith("fakeram"):
        picture.shapes(macro_layer).insert(box)
    elif name.startswith("TAPCELL"):
        picture.shapes(tap_layer).insert(box)
    else:
        picture.shapes(cell_layer).insert(box)

# pins are a few tens of nm wide, so each is drawn as a square of about three pixels
half = int(max(die[2] - die[0], die[3] - die[1]) / width * 1.5 / layout.dbu)
pins = text[text.index("\nPINS"):text.index("END PINS")]
for entry in pins.split(";")[1:]:
    if re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
        continue
    place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if not place:
        continue
    x, y = [int(round(float(value) / units / layout.dbu)) for value in place.groups()]
    picture.shapes(pin_layer).insert(db.Box(x - half, y - half, x + half, y + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    (die_layer, "#000000", "#ffffff", 1),
    (tap_layer, "#b0b0b0", "#d8d8d8", 0),
    (cell_layer, "#3070c0", "#80a8e0", 0),
    (macro_layer, "#a03010", "#f0a070", 0),
    (pin_layer, "#008000", "#00a000", 0),
]
for layer, frame, fill, hollow in styles:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer).layer
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2.0, die[1] - 2.0, die[2] + 2.0, die[3] + 2.0))
view.save_image(settings["out"], width, height)
print("picture.py: %s, %d x %d pixels" % (settings["out"], width, height))
