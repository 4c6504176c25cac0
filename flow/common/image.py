import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("guiding-shape-visible", "false")
view.set_config("ghost-cells-visible", "false")

# outlines, cells and rails where they can be told apart, the Metal5 stripes
# over the SRAMs and the TopMetal1 straps, drawn in that order
layout = view.cellview(0).layout()
box = view.active_cellview().cell.dbbox()
colours = [("OUTLINE", 0x6080a0), ("Metal1", 0xb0c4b0), ("Metal5", 0x2060ff), ("TopMetal1", 0xd02020)]
if box.width() > 2000:
    colours = [entry for entry in colours if entry[0] != "Metal1"]
view.clear_layers()
for name, colour in colours:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            props = pya.LayerPropertiesNode()
            props.source = "%d/%d@1" % (info.layer, info.datatype)
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 1 if name == "OUTLINE" else 0
            view.insert_layer(view.end_layers(), props)

view.zoom_fit()
width = int(image_width)
view.save_image(image, width, int(width * box.height() / box.width()))
