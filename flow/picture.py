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

# upper supply layers hidden on request, so that the cells and macros under the mesh show
hidden = [name for name in globals().get("hide", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if any(props.source_name == name or props.source_name.startswith(name + ".") for name in hidden):
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
pixels = int(globals().get("size", "1600"))
view.save_image(png, pixels, pixels)
