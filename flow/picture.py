# layout picture of a stage: klayout -zz -rd def_file=X.def -rd png=X.png -rd lefs=A.lef,B.lef [-rd size=N] -r flow/picture.py
import pya

platform = "/opt/orfs/flow/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "asap7_tech_1x_201209.lef"] \
    + [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] \
    + [lef for lef in lefs.split(",") if lef]
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("size", "1600"))
view.save_image(png, pixels, pixels)
