# Picture of a placed level from its DEF: klayout -zz -r flow/picture.py -rd def=... -rd png=... [-rd extra="LEF ..."] [-rd supply=off] [-rd width=... -rd height=...]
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
view.zoom_fit()
view.save_image(png, int(globals().get("width", 1600)), int(globals().get("height", 1100)))
