# Draws the signal layers M3 to M7 of a GDS (M2 also carries the rails) as a PNG:
# klayout -zz -rd gds=FILE -rd png=FILE -r scripts/gds_png.py
import pya

colours = {30: 0xd94a4a, 40: 0x3aa655, 50: 0xd9a02a, 60: 0x8a4ad9, 70: 0x2ab8b8}
view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in colours:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/0@1"
    props.fill_color = colours[info.layer]
    props.frame_color = colours[info.layer]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.save_image(png, 820, 660)
print(f"wrote {png}")
