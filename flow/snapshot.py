"""Picture of a placed or routed DEF: rows, macros, the notch, pins and the top power grid."""

import sys

import klayout.db as db
import klayout.lay as lay

# layer name: fill colour and dither pattern (0 solid, 1 hollow, 5 hatched)
STYLE = {
    "OUTLINE": (0x000000, 1),
    "PLACEMENT_BLK": (0xd04040, 5),
    "M1": (0x909090, 0),
    "M3.OBS": (0x3060c0, 0),
    "M9": (0xe0a000, 1),
    "M4.PIN": (0xd00000, 0),
    "M5.PIN": (0xd00000, 0),
}


def main():
    def_file, png_file, lef_list = sys.argv[1:4]
    with open(lef_list) as handle:
        lefs = [line.strip() for line in handle if line.strip()]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    config.produce_obstructions = True

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.add_missing_layers()

    layout = view.cellview(0).layout()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        name = (info.name or "") if info else ""
        style = STYLE.get(name)
        node.visible = style is not None
        if style:
            node.fill_color = style[0]
            node.frame_color = style[0]
            node.dither_pattern = style[1]
        view.set_layer_properties(layers, node)
        layers.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.zoom_fit()
    view.save_image(png_file, 1500, 1000)


if __name__ == "__main__":
    main()
