# Picture of the clk tree

import os
import re

import klayout.db as db
import klayout.lay as lay

DEF_IN = os.environ["DEF_IN"]
IMAGE_OUT = os.environ["IMAGE_OUT"]
WIDTH = int(os.environ.get("IMAGE_WIDTH", "1200"))
# Levels drawn: all, or only the planned cells' nets (pin, roots, spines, branches, macro feeds)
PLANNED_ONLY = os.environ.get("IMAGE_PLANNED", "0") == "1"

TREE_CELL = re.compile(r"sg13g2_(buf|inv|slgcp)_")
PLANNED_NET = re.compile(r"^clk_(pin|root|spine|branch|macros)")
COLOURS = [0xff0000, 0xff8000, 0xe0c000, 0x40c040, 0x00c0c0, 0x4080ff, 0xa040ff, 0xff40c0]

# Read the die, components and nets of the DEF
print(f"clock_image: reading {DEF_IN}")
components = {}
nets = {}
port_nets = {}
port_places = {}
die = None
section = None
statement = ""
with open(DEF_IN) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:2] + numbers[-2:]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif section:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if place:
                    components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)))
            elif section == "pins" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if place:
                    port_places[words[1]] = (int(place.group(1)), int(place.group(2)))
            elif section == "nets" and words[0] == "-":
                text = " ".join(words).split("+")[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", text)
                nets[words[1]] = pins
                for instance, pin in pins:
                    if instance == "PIN":
                        port_nets[pin] = words[1]

# Map each instance's input and output nets
drives = {}
loads_of = {}
for name, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            continue
        if pin in ("X", "Y", "GCLK"):
            drives[instance] = name
        else:
            loads_of.setdefault(name, []).append(instance)

# Walk the clk tree from the pin, level by level
levels = []
frontier = [port_nets["clk"]]
while frontier:
    levels.append(frontier)
    following = []
    for net in frontier:
        for instance in loads_of.get(net, []):
            master = components.get(instance, ("",))[0]
            if TREE_CELL.match(master) and instance in drives:
                following.append(drives[instance])
    frontier = following
print(f"clock_image: {len(levels)} net levels, {sum(len(level) for level in levels)} clock nets")

# Draw macros, then each clock net as lines from its driver to its loads
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("clock_tree")
macro_layer = layout.layer(1, 0)
cell_layer = layout.layer(2, 0)
level_layers = [layout.layer(10 + index, 0) for index in range(len(COLOURS))]
top.shapes(layout.layer(0, 0)).insert(db.Box(die[0], die[1], die[2], die[3]))
for name, (master, x, y) in components.items():
    if master.startswith("RM_"):
        top.shapes(macro_layer).insert(db.Box(x, y, x + 702830, y + 136970))


def place_of(instance):
    if instance == "PIN":
        return None
    master, x, y = components[instance]
    return (x + 1000, y + 1890)


width = max(1, (die[2] - die[0]) // 900)
for depth, level in enumerate(levels):
    layer = level_layers[min(depth, len(level_layers) - 1)]
    for net in level:
        if PLANNED_ONLY and not PLANNED_NET.match(net) and net != port_nets["clk"]:
            continue
        pins = nets[net]
        driver = None
        for instance, pin in pins:
            if instance == "PIN" and pin == "clk":
                driver = port_places["clk"]
            elif instance != "PIN" and drives.get(instance) == net:
                driver = place_of(instance)
        if driver is None:
            continue
        for instance in loads_of.get(net, []):
            load = place_of(instance)
            if load is None:
                continue
            corner = db.Point(load[0], driver[1])
            path = db.Path([db.Point(*driver), corner, db.Point(*load)], width)
            top.shapes(layer).insert(path)
            if PLANNED_ONLY:
                top.shapes(cell_layer).insert(db.Box(load[0] - 4 * width, load[1] - 4 * width,
                                                     load[0] + 4 * width, load[1] + 4 * width))

# Render the picture offscreen
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = [(0, 0x808080, 0), (1, 0xc0c0c0, 1), (2, 0x000000, 0)]
styles += [(10 + number, colour, 0) for number, colour in enumerate(COLOURS)]
for number, colour, filled in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled or number == 2 else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(IMAGE_OUT, WIDTH, height)
print(f"clock_image: wrote {IMAGE_OUT}, {WIDTH} x {height}")
