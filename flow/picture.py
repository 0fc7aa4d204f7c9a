# Picture of a placed level from its DEF: klayout -zz -r flow/picture.py -rd def=... -rd png=... [-rd extra="LEF ..."] [-rd supply=off] [-rd congestion=RPT] [-rd width=... -rd height=...]
import re
import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7/lef"
lef_files = [f"{platform}/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")]
lef_files += globals().get("extra", "").split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = globals().get("supply", "on") != "off"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Global-route congestion markers in red over the cells
if globals().get("congestion"):
    layout = view.cellview(0).layout()
    marker_layer = layout.layer(1000, 0)
    shapes = layout.top_cell().shapes(marker_layer)
    text = open(congestion).read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    for x0, y0, x1, y1 in boxes:
        shapes.insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))
    view.add_missing_layers()
    for node in view.each_layer():
        if node.source_layer == 1000:
            node.fill_color = 0xff0000
            node.frame_color = 0xff0000
            node.dither_pattern = 0
            node.width = 3
    print(f"{len(boxes)} congestion markers drawn")

view.zoom_fit()
view.save_image(png, int(globals().get("width", 1600)), int(globals().get("height", 1100)))
