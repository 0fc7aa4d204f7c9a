# Picture of a placed or routed level by kind of cell: klayout -zz -r flow/picture.py -rd def=... -rd png=... [-rd extra="LEF ..."] [-rd supply=off] [-rd congestion=RPT] [-rd changes=TXT] [-rd width=...]
import re
import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7/lef"
register_file_lefs = [f"{platform}/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")]
block_lefs = globals().get("extra", "").split()
lef_files = [f"{platform}/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += register_file_lefs + block_lefs
draw_supply = globals().get("supply", "on") != "off"


def macro_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    return names


register_files = macro_names(register_file_lefs)
blocks = macro_names(block_lefs)

# Layout with instance and net names
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_special_routing = draw_supply
config.produce_via_geometry = False
config.produce_net_props = True
config.net_property_name = "net"
config.instance_property_name = "inst"
source = db.Layout()
source.read(globals()["def"], options)
source_top = source.top_cell()
outline_layer = source.find_layer(db.LayerInfo("OUTLINE"))
die = next(source_top.shapes(outline_layer).each()).dbbox()

# Drawing layers, listed from the top of the stack down: (name, fill, frame, stipple, line width)
styles = [
    ("congestion", 0x000000, 0x000000, "none", 3),
    ("label", 0x1f2430, 0x1f2430, "solid", 0),
    ("spare in use", 0xe7298a, 0x000000, "solid", 1),
    ("spare", 0x17becf, 0x0b5f6a, "solid", 0),
    ("trunk buffer", 0xd7191c, 0x000000, "solid", 1),
    ("trunk", 0xd7191c, 0xd7191c, "solid", 3),
    ("channel", 0xe08214, 0xe08214, "hatch", 2),
    ("register file", 0xc39bd3, 0x5b2c6f, "solid", 2),
    ("tree cell", 0x1a9850, 0x1a9850, "solid", 0),
    ("register", 0xf0a830, 0xf0a830, "solid", 0),
    ("logic", 0x7ea6cf, 0x7ea6cf, "solid", 0),
    ("supply", 0xb8b8b8, 0xb8b8b8, "solid", 1),
    ("block", 0xe6e9f0, 0x4c566a, "solid", 2),
    ("blockage", 0xc8c8c8, 0xc8c8c8, "hatch", 1),
    ("die", 0xffffff, 0x1f2430, "none", 2),
]
picture = db.Layout()
picture.dbu = source.dbu
top = picture.create_cell(source_top.name)
layers = {name: picture.layer(number, 0) for number, (name, *_) in enumerate(styles, 1)}


def draw(kind, shape):
    top.shapes(layers[kind]).insert(shape)


draw("die", die)

# Text in KLayout's scalable stroke font, drawn four times a little apart to make it bold
text_height = die.width() / 70
character_width = 0.8


def write(text, x, y, height=text_height, vertical=False, centred=False):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
        label = db.DText(text, db.DTrans(rotation, x + dx * height * 0.04, y + dy * height * 0.04))
        label.size = height
        label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)


def fit_label(text, box):
    vertical = box.height() > box.width()
    long_side, short_side = (box.height(), box.width()) if vertical else (box.width(), box.height())
    height = min(text_height, 0.85 * long_side / (character_width * len(text)), 0.6 * short_side)
    if height >= 0.5 * text_height:
        write(text, box.center().x, box.center().y, height, vertical, True)


# Clock cells are about a micron wide, so they are drawn larger to show at page size
def at_least(box, size):
    half_width = max(box.width(), size) / 2
    half_height = max(box.height(), size) / 2
    return db.DBox(box.center().x - half_width, box.center().y - half_height, box.center().x + half_width, box.center().y + half_height)


# Cells by kind: the clock trunk is the clock port's net and the clk_*_buffer and clk_*_delay_N
# cells after it, whose nets are named after them; the register gates' leaf drivers are tree cells
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
spare = re.compile(r"^spare_c\d+_")

# Spares that a metal-only change took into use, from its list of changed pins
used_spares = set()
if globals().get("changes"):
    for line in open(changes):
        pin = line.split("\t")[0]
        if spare.match(pin):
            used_spares.add(pin.rsplit("/", 1)[0])

register = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
trunk_cell = re.compile(r"^clk_\w+_(buffer|delay_\d+)$")
trunk_net = re.compile(r"^clk(_\w+_(buffer|delay_\d+)_out|_u_slice\d)?$")
tree_cell = re.compile(r"^(clkbuf_|clkload|clk_gate\d+_leaf)")
block_boxes = []
register_file_boxes = []
trunk_buffers = []
spare_boxes = []
for instance in source_top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA") or physical.match(master):
        continue
    name = instance.property("inst") or ""
    box = instance.dbbox()
    if master in blocks:
        block_boxes.append((name, master, box))
        draw("block", box)
    elif master in register_files:
        register_file_boxes.append((name, master, box))
        draw("register file", box)
    elif spare.match(name):
        spare_boxes.append((name in used_spares, box))
    elif trunk_cell.match(name):
        trunk_buffers.append(box)
    elif tree_cell.match(name) or master.startswith("ICG"):
        draw("tree cell", at_least(box, text_height * 0.25))
    elif register.match(master):
        draw("register", box)
    else:
        draw("logic", box)

for box in trunk_buffers:
    draw("trunk buffer", at_least(box, text_height * 0.9))
for in_use, box in spare_boxes:
    draw("spare in use" if in_use else "spare", at_least(box, text_height * (0.6 if in_use else 0.35)))

for name, master, box in block_boxes:
    write(name, box.center().x, box.center().y + text_height * 0.9, centred=True)
    write(master, box.center().x, box.center().y - text_height * 0.9, centred=True)
for name, master, box in register_file_boxes:
    fit_label(re.sub(r"\.u_macro$", "", name).split(".")[-1], box)

# Channels between the rows and columns of hardened blocks
def spans(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


if block_boxes:
    left = min(box.left for *_, box in block_boxes)
    right = max(box.right for *_, box in block_boxes)
    bottom = min(box.bottom for *_, box in block_boxes)
    upper = max(box.top for *_, box in block_boxes)
    rows = spans([(box.bottom, box.top) for *_, box in block_boxes])
    columns = spans([(box.left, box.right) for *_, box in block_boxes])
    for below, above in zip(rows, rows[1:]):
        draw("channel", db.DBox(left, below[1], right, above[0]))
    for west, east in zip(columns, columns[1:]):
        draw("channel", db.DBox(west[1], bottom, east[0], upper))

blockage_layer = source.find_layer(db.LayerInfo("PLACEMENT_BLK"))
if blockage_layer is not None:
    for shape in source_top.shapes(blockage_layer).each():
        draw("blockage", shape.dbbox())

# Clock wires and supply stripes, widened so that they show at page size
def stroke(box, width):
    if box.width() < box.height():
        return db.DBox(box.center().x - width / 2, box.bottom, box.center().x + width / 2, box.top)
    return db.DBox(box.left, box.center().y - width / 2, box.right, box.center().y + width / 2)


for layer in source.layer_indexes():
    info = source.get_info(layer)
    if info.name in ("OUTLINE", "PLACEMENT_BLK") or "." in info.name:
        continue
    for shape in source_top.shapes(layer).each():
        net = shape.property("net")
        if net is None:
            continue
        if trunk_net.match(net):
            draw("trunk", stroke(shape.dbbox(), text_height * 0.2))
        elif draw_supply and net in ("VDD", "VSS") and min(shape.dbbox().width(), shape.dbbox().height()) >= 0.1:
            draw("supply", shape.dbbox())

# Global-route congestion, each overflowing gcell ringed
if globals().get("congestion"):
    report = open(congestion).read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    for x0, y0, x1, y1 in boxes:
        draw("congestion", at_least(db.DBox(float(x0), float(y0), float(x1), float(y1)), text_height))
    print(f"{len(boxes)} congestion markers drawn")

# Legend below the die
legend = [
    ("logic", "logic cells"),
    ("register", "registers"),
    ("tree cell", "clock tree cells and gates"),
    ("trunk", "clock trunk (clk, clk_*_buffer and pad nets and cells)"),
    ("block", "hardened blocks"),
    ("supply", "supply stripes"),
    ("register file", "register files (fakeregfile)"),
    ("spare", "spare cells"),
    ("spare in use", "spare cells of the metal-only change"),
    ("channel", "row and column channels"),
    ("blockage", "placement blockages"),
    ("congestion", "congested gcells (global route)"),
]
legend = [(kind, text) for kind, text in legend if not top.shapes(layers[kind]).is_empty()]
swatch = text_height * 1.2
x = die.left
y = die.bottom - text_height * 2.5
for kind, text in legend:
    entry_width = swatch * 2.6 + character_width * text_height * len(text)
    if x > die.left and x + entry_width > die.right:
        x = die.left
        y -= text_height * 2.2
    draw(kind, db.DBox(x, y, x + swatch * 2, y + swatch))
    write(text, x + swatch * 2.6, y + swatch / 2)
    x += entry_width + swatch * 2

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(picture, False)
view.clear_layers()
hatch = view.add_stipple("hatch", "\n".join("".join("*" if (column + row) % 12 < 2 else "." for column in range(24)) for row in range(24)))
stipples = {"solid": 0, "none": 1, "hatch": hatch}
# The last layer inserted is drawn on top
for number, (name, fill_color, frame_color, stipple, line_width) in reversed(list(enumerate(styles, 1))):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = fill_color
    node.frame_color = frame_color
    node.dither_pattern = stipples[stipple]
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(text_height, text_height)
image_width = int(globals().get("width", 1800))
image_height = int(globals().get("height", round(image_width * frame.height() / frame.width())))
view.save_image_with_options(png, image_width, image_height, 0, 2, 0, frame, False)
