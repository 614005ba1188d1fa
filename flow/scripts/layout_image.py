import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# cell bodies and supply straps; rails and signal pins would hide the rest
for layer in view.each_layer():
    if layer.source_name.startswith("Metal1") or layer.source_name.startswith("Via"):
        layer.visible = False

view.zoom_fit()
view.save_image(image, 1600, 1000)
